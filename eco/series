# Functional changes after release 1.1, applied in this order to a copy of
# rtl/, tb/ and designs/ (patch -p1 from the repository's root)
eco/short5/rtl.patch
eco/short5/bench.patch
