# Content stamps of the layout stages and checks

# A stage's target depends on its stamp, STAGE.inputs.sha256, and the stamp
# on the stage's inputs. The stamp rule runs on every call and rewrites the
# list of the inputs' hashes only when it changes, so a stage reruns when the
# content of an input changes and not when only its date does (a fresh
# checkout over a kept build/).
.PHONY: FORCE
FORCE:

# The default goal stays the first target after this file
.DEFAULT_GOAL :=

# The hashing runs in $(shell) behind '+' so that make -n and -q hash too,
# print nothing for it and report only the stages whose inputs changed. Under
# -n a stage that would rerun is not hashed anew, so its dependents show up
# in the real run alone. Note that -n and -q still write a changed stamp, so
# an input that is changed and then restored before a real run reruns its
# stage once.
stamp_inputs = mkdir -p $(@D) && sha256sum $(sort $(filter-out FORCE,$^)) > $@.new \
  && { cmp -s $@.new $@ && rm $@.new || mv $@.new $@; } || { rm -f $@.new; exit 1; }

%.inputs.sha256: FORCE
	+$(shell $(stamp_inputs))$(if $(filter 0,$(.SHELLSTATUS)),,$(error the inputs of $@ could not be hashed))
