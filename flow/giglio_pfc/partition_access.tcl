# giglio_pfc partition pin access, ahead of detailed routing
# A partition abstract written before the views opened its pins covers all of M5, its pins
# included, and detailed routing then finds no way into any partition pin (DRT-0255 along every
# partition edge). The abstract is passed through open_pin_access.py, which leaves an open
# abstract as it is, and the partitions take the result. An abstract that is open already stays
# the partitions' only master, so the database holds one abstract, the one that is handed off.
set access_lef $::env(OBJECTS_DIR)/pfc_channel_access.lef
exec python3 [file dirname [file normalize [info script]]]/../open_pin_access.py \
  $::env(PARTITION_VIEWS)/pfc_channel.lef $access_lef >@ stdout 2>@ stderr

proc file_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}
if {[file_text $access_lef] eq [file_text $::env(PARTITION_VIEWS)/pfc_channel.lef]} {
  puts "Partition pin access: $::env(PARTITION_VIEWS)/pfc_channel.lef is open already"
  return
}

read_lef -library $access_lef
set master [[[ord::get_db] findLib pfc_channel_access] findMaster pfc_channel]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "pfc_channel"} {
    $inst swapMaster $master
    incr swapped
  }
}
if {$swapped != 4} {
  utl::error FLW 917 "partition pin access: $swapped pfc_channel instances, expected 4"
}
puts "Partition pin access: $swapped partitions on $access_lef"
