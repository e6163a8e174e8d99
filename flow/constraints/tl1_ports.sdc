# -----------------------------------------------------------------------------
# tl1_ports.sdc    Port budgets, asynchronous inputs and clock crossings
# -----------------------------------------------------------------------------

# Sourced by each mode file after its case analysis, because the budgets count
# from the mean clock arrival at the registers once the clock tree is built.
source /opt/signoff/sdc.tcl

set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]
set test_clock [at_mean_arrival tck]

# -----------------------------------------------------------------------------
# clk: request
# -----------------------------------------------------------------------------

set request_in [get_ports {req_valid req_line0[*] req_line1[*] req_select[*] req_tag[*]}]
set_input_delay  {*}$core_clock -max 400 $request_in
set_input_delay  {*}$core_clock -min 0   $request_in
set_output_delay {*}$core_clock -max 400 [get_ports req_ready]
set_output_delay {*}$core_clock -min 0   [get_ports req_ready]

# -----------------------------------------------------------------------------
# clk: texel output
# -----------------------------------------------------------------------------

set texel_out [get_ports {tex_valid tex_tag[*] tex_data[*]}]
set_output_delay {*}$core_clock -max 400 $texel_out
set_output_delay {*}$core_clock -min 0   $texel_out
set_input_delay  {*}$core_clock -max 400 [get_ports tex_ready]
set_input_delay  {*}$core_clock -min 0   [get_ports tex_ready]

# -----------------------------------------------------------------------------
# clk: miss request
# -----------------------------------------------------------------------------

set miss_out [get_ports {miss_valid miss_line[*] miss_tag[*]}]
set_output_delay {*}$core_clock -max 550 $miss_out
set_output_delay {*}$core_clock -min 0   $miss_out
set_input_delay  {*}$core_clock -max 550 [get_ports miss_ready]
set_input_delay  {*}$core_clock -min 0   [get_ports miss_ready]

# -----------------------------------------------------------------------------
# clk: fill
# -----------------------------------------------------------------------------

set fill_in [get_ports {fill_valid fill_data[*]}]
set_input_delay  {*}$core_clock -max 550 $fill_in
set_input_delay  {*}$core_clock -min 0   $fill_in
set_output_delay {*}$core_clock -max 550 [get_ports fill_ready]
set_output_delay {*}$core_clock -min 0   [get_ports fill_ready]

# -----------------------------------------------------------------------------
# reg_clk: register port
# -----------------------------------------------------------------------------

set register_in  [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay  {*}$register_clock -max 5000 $register_in
set_input_delay  {*}$register_clock -min 0    $register_in
set_output_delay {*}$register_clock -max 5000 $register_out
set_output_delay {*}$register_clock -min 0    $register_out

# -----------------------------------------------------------------------------
# tck: test access port
# -----------------------------------------------------------------------------

# tdo leaves on the falling edge of tck and is taken on the next rising edge.
# trst_n is timed as a recovery and removal check on tck.
set_input_delay  {*}$test_clock -max 4000 [get_ports {tms tdi trst_n}]
set_input_delay  {*}$test_clock -min 0    [get_ports {tms tdi trst_n}]
set_output_delay {*}$test_clock -max 4000 [get_ports tdo]
set_output_delay {*}$test_clock -min 0    [get_ports tdo]

# -----------------------------------------------------------------------------
# Scan ports
# -----------------------------------------------------------------------------

# Chains 0 to 13 are on clk, chain 14 on reg_clk and chain 15 on tck. Each
# port has 40% of its clock's period outside.
set core_scan [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
                          scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
                              scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set scan_budget [expr {0.4 * $clk_period}]
set_input_delay  {*}$core_clock -max $scan_budget $core_scan
set_input_delay  {*}$core_clock -min 0            $core_scan
set_output_delay {*}$core_clock -max $scan_budget $core_scan_out
set_output_delay {*}$core_clock -min 0            $core_scan_out

set_input_delay  {*}$register_clock -max 4000 [get_ports {scan_in[14]}]
set_input_delay  {*}$register_clock -min 0    [get_ports {scan_in[14]}]
set_output_delay {*}$register_clock -max 4000 [get_ports {scan_out[14]}]
set_output_delay {*}$register_clock -min 0    [get_ports {scan_out[14]}]

set_input_delay  {*}$test_clock -max 4000 [get_ports {scan_in[15]}]
set_input_delay  {*}$test_clock -min 0    [get_ports {scan_in[15]}]
set_output_delay {*}$test_clock -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$test_clock -min 0    [get_ports {scan_out[15]}]

# -----------------------------------------------------------------------------
# Asynchronous resets
# -----------------------------------------------------------------------------

# rst_n and reg_rst_n assert asynchronously and are released through reset
# synchronizers. The assertion paths into the synchronizers and the handshake
# gates are bounded to one period of the domain's clock, whatever the clock
# latency, and have no hold relation to any clock.
set_input_delay 0 -clock clk     [get_ports rst_n]
set_input_delay 0 -clock reg_clk [get_ports reg_rst_n]

# rst_n: asynchronous assertion, bounded to one core clock period.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]

# rst_n: asynchronous, so no hold relation.
set_false_path -hold -from [get_ports rst_n]

# reg_rst_n: asynchronous assertion, bounded to one register clock period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports reg_rst_n]

# reg_rst_n: asynchronous, so no hold relation.
set_false_path -hold -from [get_ports reg_rst_n]

# -----------------------------------------------------------------------------
# Clock crossings
# -----------------------------------------------------------------------------

# reg_clk to clk: the request level enters a synchronizer, and the address,
# write flag and write data are held until the synchronized level rises.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]

# reg_clk to clk: synchronized and held paths have no hold relation.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# clk to reg_clk: the acknowledge level enters a synchronizer, and the read
# data is held while the synchronized acknowledge rises.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]

# clk to reg_clk: synchronized and held paths have no hold relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# tck to clk: the MBIST start level enters a synchronizer.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]

# tck to clk: the synchronized start level has no hold relation.
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# clk to tck: the MBIST done level enters a synchronizer, and the fail flags
# are held while done is high.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]

# clk to tck: synchronized and held paths have no hold relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
