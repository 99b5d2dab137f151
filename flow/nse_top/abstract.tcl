# Trial partition abstract

set source build/nse_partition/placed.odb
if {[info exists ::env(TOP_TRIAL_SOURCE)]} {
  set source $::env(TOP_TRIAL_SOURCE)
}
set target build/nse_top/trial/nse_partition.lef

# read the partition database
puts "abstract: reading $source"
read_db $source

# Mark every layer that holds a shape as blocked, so the top routes over the partition only above M5.
write_abstract_lef -bloat_occupied_layers $target
puts "abstract: wrote $target"
