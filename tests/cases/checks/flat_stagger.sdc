# ============================================================================
# flat_stagger.sdc : test clocks in reverse stagger, a flat timing bad case
# ============================================================================

create_clock -name tclk0 -period 5000 -waveform {3750 6250} [get_ports test_clk0]
create_clock -name tclk1 -period 5000 -waveform {2500 5000} [get_ports test_clk1]
create_clock -name tclk2 -period 5000 -waveform {1250 3750} [get_ports test_clk2]
create_clock -name tclk3 -period 5000 -waveform {   0 2500} [get_ports test_clk3]

set_input_delay  100 -clock tclk0 [get_ports scan_in]
set_output_delay 100 -clock tclk0 [get_ports scan_out]

