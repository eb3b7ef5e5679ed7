# The partition's own crossings, which the top's constraints do not name,
# keep the bound that the partition's constraints give them.
foreach instance $partitions {
  set write_gray [get_cells $instance/u_fifo_write.write_gray*]
  set write_gray_sync [get_pins $instance/u_fifo_read.u_write_pointer_sync.stage*/D]
  # Gray write pointer into the read side's synchronizer, one bit changes at a time
  set_max_delay 4.0 -ignore_clock_latency -from $write_gray -to $write_gray_sync
  # no hold check between unrelated clocks
  set_false_path -hold -from $write_gray -to $write_gray_sync

  set read_gray [get_cells $instance/u_fifo_read.read_gray*]
  set read_gray_sync [get_pins $instance/u_fifo_write.u_read_pointer_sync.stage*/D]
  # Gray read pointer into the write side's synchronizer, one bit changes at a time
  set_max_delay 4.0 -ignore_clock_latency -from $read_gray -to $read_gray_sync
  # no hold check between unrelated clocks
  set_false_path -hold -from $read_gray -to $read_gray_sync
}
