# names a port that the block does not have
set_false_path -from [get_ports s_axis_fft_tuser]
