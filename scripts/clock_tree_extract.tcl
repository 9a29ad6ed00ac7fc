# Clock tree check extraction

set layout_def $::env(FINAL_DEF)
set parasitics $::env(SPEF)
source flow/settings.tcl
source scripts/read_views.tcl

# Read the final layout
read_views
read_def $layout_def

# Extract at nominal RC
puts "extracting $layout_def"
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# Write under another name first, so that a run cut short leaves no partial file to be read later.
write_spef $parasitics.part
file rename -force $parasitics.part $parasitics
