# Layout picture of a routed level
source flow/common.tcl
read_db $level_dir/6_final.odb

# Draw the cells and signal wires, without the supply grid and fill
set picture $::env(PICTURE)
save_image -width $::env(PICTURE_WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} $picture
puts "picture: wrote $picture"
