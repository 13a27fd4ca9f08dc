# Abstract of the routed block

read_db $::env(BUILD_DIR)/$::env(FINAL).odb
set abstract $::env(BUILD_DIR)/views/$::env(DESIGN).lef
write_abstract_lef $abstract
puts "views: wrote $abstract"
