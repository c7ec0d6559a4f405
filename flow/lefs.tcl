# Physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef views/thermal_sensor.lef
if {$level eq "fec_pool"} {
  foreach partition $partitions {
    read_lef $build_dir/$partition/abstract/$partition.lef
  }
}
