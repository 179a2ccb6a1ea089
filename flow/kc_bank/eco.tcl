# ---------------------------------------------------------------------------
# eco.tcl : key bank mends on the routed database
# ---------------------------------------------------------------------------

# Hold ends that repair left behind, mostly macro inputs with their 50 ps
# hold time, get a buffer right before the pin, one per end and round.
set mended 0
foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
  set pin [get_property $path endpoint]
  set name [get_full_name $pin]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_[primary_flavour] -load_pins [list $name] \
    -buffer_name eco_hold -net_name eco_hold_net
  incr mended
}
puts "eco: $mended hold ends mended"
