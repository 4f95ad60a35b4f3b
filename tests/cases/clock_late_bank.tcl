# Six more buffers in front of the clock pins of queue bank 0, which makes
# the bank late by well over the skew limit
set bank [get_cells -filter "ref_name == fakeregfile_64x64"]
set pins [get_pins -of_objects [lindex $bank 0] -filter "name == wclk || name == rclk"]
for {set stage 0} {$stage < 6} {incr stage} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pins -buffer_name late_clock -net_name late_clock
}
