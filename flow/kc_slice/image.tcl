# ---------------------------------------------------------------------------
# image.tcl : picture of the top layout with its cells showing
# ---------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach block {kc_bank kc_lookup} {
  read_lef build/$block/$block.lef
}
read_def $::env(DEF)

# Metal, supplies and fillers hide the cells, so they are left out.
set hidden {Nets/Power Nets/Ground Instances/Physical/Fill\ cell}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 Pad} {
  lappend hidden Layers/$layer
}
set options {}
foreach name $hidden {
  lappend options -display_option [list $name false]
}
save_image -resolution 0.25 {*}$options $::env(IMAGE)
