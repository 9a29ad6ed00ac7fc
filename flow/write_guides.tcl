# route guides of the global route

source flow/common.tcl
read_libraries
read_db $flow_dir/9_global_route.odb

# write the guides for the floorplan record
set guides $flow_dir/9_global_route.guide
write_guides $guides
puts "guides: wrote $guides"
