# Settings that every stage and check reads

set level $::env(LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7
set build_dir $::env(FLOW_BUILD)
set partitions {fec_decoder fec_window}

# Partitions route signals up to M6, the top up to M7
set top_routing_layer [expr {$level eq "fec_pool" ? "M7" : "M6"}]

# Cells that repair must not add. Flops without a scan twin, falling-edge
# flops, latches and clock gates stay out, and the smallest drive strengths
# are left out because they crowd the router.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL* SDFL* ICG*}

# Options and steps of the router's own, from the tool folder, where the
# make include names a file for them
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
} else {
  proc tool_options {step} { return {} }
  proc tool_step {step} {}
}
