# Chip supply grid picture

read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_io.lef
read_lef $::env(PLATFORM_DIR)/lef/bondpad_70x70.lef
read_lef $::env(CHIP_BEAM_VIEWS)/dbf_beam.lef
read_def $::env(CHIP_DEF)

# draw the supply on the two top layers, the pads, the beam outlines and the blockages
save_image -width 1400 \
  -display_option {Layers/* false} -display_option {Layers/TopMetal1 true} -display_option {Layers/TopMetal2 true} \
  -display_option {Nets/* false} -display_option {Nets/Power true} -display_option {Nets/Ground true} \
  -display_option {Instances/StdCells/* false} -display_option {Instances/Physical/* false} \
  -display_option {Instances/Macro true} -display_option {Instances/Pads/* true} \
  -display_option {Blockages/* true} -display_option {Tracks/* false} \
  -display_option {Misc/Instances/Pins false} -display_option {Misc/Instances/Blockages false} \
  $::env(CHIP_IMAGE)
puts "draw: wrote $::env(CHIP_IMAGE)"
