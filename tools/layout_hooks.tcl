# laypnr's own options and steps for the layout scripts of flow/. The scripts
# ask for them by step name; with another router this file is left out and
# the scripts run on OpenROAD's commands alone.

proc tool_options {step} {
  switch $step {
    clock_tree {
      # Skew stays bounded, because the builder spends it on timing
      # otherwise and the port registers must stay near the mean arrival.
      # The slew aim at the slow corner keeps the typical one under 60 ps.
      return {-max_skew 25 -max_slew 55}
    }
    default {
      return {}
    }
  }
}

# Steps of laypnr's own that a stage asks for by name
proc tool_step {step} {
  switch $step {
    pin_nets {
      # Nets between partition pins keep close to their straight length,
      # which the router and the repairs then hold to
      upvar #0 pin_net_lengths lengths
      foreach {name length} $lengths {
        set_net_routing -max_length [expr {$length + 5.0}] [get_nets $name]
      }
    }
    routed_repair {
      # Setup and hold on the extracted wires; the nets that change are
      # routed again within the call
      upvar #0 hold_margin hold_margin extraction_rules extraction_rules
      repair_routed_timing -setup_margin 0 -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $extraction_rules]
    }
  }
}
