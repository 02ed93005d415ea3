# Chip picture

read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_io.lef
read_lef $::env(PLATFORM_DIR)/lef/bondpad_70x70.lef
read_lef $::env(CHIP_BEAM_VIEWS)/dbf_beam.lef
read_def $::env(CHIP_DEF)

# draw cells and blocks without the grid's wires
save_image -width 1400 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(CHIP_IMAGE)
puts "draw: wrote $::env(CHIP_IMAGE)"
