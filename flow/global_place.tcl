source flow/load.tcl
open_stage pdn

set_dont_use $orfs(DONT_USE_CELLS)

set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

source flow/fences.tcl

# not timing driven
# The timing-driven mode rebuffers nets while it places, and its new buffers join no fence, so the placer
# keeps them outside every fence: a net inside the front end's fence then ran 1,200 um out to its buffer
# and back. It also stopped on the datapath reset, whose sinks lie in every fence (RSZ-2008). Buffers
# come from repair_design after placement instead, and join the fence that they stand in.
global_placement -density $place_density -routability_driven
global_connect

# chains are stitched by location once the cells have their places
if {[file exists $scan_stitch_script]} {
  source $scan_stitch_script
}

write_db $db_dir/global_place.odb
