# ------------------------------------------------------------------------------
# tl1.toml    Sign-off configuration of the tl1 block
# ------------------------------------------------------------------------------

include = ["signoff/tl1.limits.toml", "flow/bump_sources.toml"]
design  = "design.json"

# Each timing audit at SS takes about 45 minutes on its own at this size, and
# in run r16, beside a second run, the functional mode's outran the
# command's 60 minutes. Twice the time-outs leave room on a shared machine.
patience = 2

# The layout judged: final, or an earlier stage's DEF while working
# (signoff run ... -D layout=place).
[vars]
layout = "final"

[files]
synth = "build/flow/synth/tl1.v"
def   = "build/flow/tl1_$layout.def"
gds   = "build/flow/orfs/results/asap7/tl1/base/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/constraints/tl1_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/tl1_shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["flow/constraints/tl1_mbist.sdc"]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

# Neighbours drive every input with a buffer of drive 4 and load every output
# with 5 fF.
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 5

# In shift mode the interfaces keep their functional budgets, as absolute
# times against the 100 MHz shift clock.
[[timing.port]]
name      = ["req_*", "tex_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name      = ["miss_*", "fill_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.550]
output_ns = [0.0, 0.550]

# The test access port runs at 100 MHz at most, with 40% of the period
# outside. tdo leaves on the falling edge.
[[timing.port]]
name      = ["tms", "tdi", "trst_n", "tdo"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Chains 14 (reg_clk) and 15 (tck), and every chain in shift mode, have 40%
# of the 10 ns period outside.
[[timing.port]]
name      = ["scan_in[14]", "scan_in[15]", "scan_out[14]", "scan_out[15]"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Chains 0 to 13 in functional and BIST mode carry no data, and keep 40% of
# the core clock's period outside.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The kit's views with power zeroed (flow/macro_views.py), since the
# specification's macro power is added on top. Only a typical view exists.
[[macro]]
name  = "fakeram_256x128"
lib   = { typical = "build/flow/macros/fakeram_256x128.lib" }
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_128x64"
lib   = { typical = "build/flow/macros/fakeregfile_128x64.lib" }
model = ["rtl/models/fakeregfile_128x64.sv"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains stitched after global placement"

# ------------------------------------------------------------------------------
# Clock and reset crossings
# ------------------------------------------------------------------------------

# rst_n and reg_rst_n clear their two-stage synchronizers asynchronously, and
# the rest of each domain takes the synchronized reset. rst_n has a copy in
# clk, one in reg_clk for the register bridge and one in tck for the status
# capture, each asserted at once and released on its own clock.
[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
modes  = ["func", "mbist"]
reason = "outside resets, asserted asynchronously and released through tl1_reset_sync in each domain that they reach"

# In scan mode the synchronizers are bypassed, and the reset pins drive the
# internal resets directly. The tester holds them inactive while the chains
# shift.
[[crossing]]
scheme = "other"
from   = ["rst_n", "reg_rst_n"]
modes  = ["shift"]
reason = "scan mode takes the internal resets straight from the pins, which stay inactive during shift"

# reg_clk to clk: the request level and the held access beside it.
[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_bridge.request$*"]
reason = "four-phase request level into the core"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_bridge.request_write$*", "u_reg_bridge.request_addr*", "u_reg_bridge.request_wdata*"]
reason = "write flag, address and data are loaded before the request level rises and held until the acknowledge falls"

# clk to reg_clk: the acknowledge level and the read data it qualifies.
[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_file.acknowledge$*"]
reason = "four-phase acknowledge level back to the register port"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_file.response_data*"]
reason = "read data is loaded before the acknowledge rises and held while it is high"

# tck to clk: the BIST start level.
[[crossing]]
scheme = "synchroniser"
from   = ["u_tap.mbist_start$*"]
reason = "BIST start level from the MBIST_CTRL register"

# clk to tck: the BIST done level, and the fail flags that it qualifies.
# The TAP clears the done synchronizer in Test-Logic-Reset, through its
# synchronous reset.
[[crossing]]
scheme   = "synchroniser"
from     = ["u_mbist.done$*"]
gated_by = ["u_tap.state*"]
reason   = "BIST done level, the only status bit that is synchronized"

[[crossing]]
scheme = "qualified"
from   = ["u_mbist.fail*"]
reason = "fail flags settle two cycles before done rises and are captured only while the synchronized done is high and the tck copy of the core reset is not; a core reset clears them within a clk cycle of blocking done, and a capture in that window is left to the tester's rule of two agreeing captures"

# ------------------------------------------------------------------------------
# Own goals
# ------------------------------------------------------------------------------

# Fill rate on a cold texture read at 2:1 minification, four quads to a
# line, at an L2 latency of 100 cycles. The stream asks for lines faster
# than the fill bus delivers them, so it is held to the specification's
# eight cycles a line.
[[goal]]
figure = "bench_fill_cycles_per_line_minified"
max    = 8

# Fill rate on a cold texture at 1:1, sixteen quads to a line. Each line
# costs the single-port banks sixteen read passes and four pair writes, so
# no design fills faster than one line every twenty cycles on it.
[[goal]]
figure = "bench_fill_cycles_per_line_cold"
max    = 20

# ------------------------------------------------------------------------------
# Faults special to this design
# ------------------------------------------------------------------------------

# Each is planted in a copy of the project and its build, and must make a
# check or test fail that passes on the clean copy. The checks are the
# project's own, beside the command's, and the bench's case of the
# replacement order (Adamant-TL1 Design Review, row WS-5).

# The round-robin pointer stays on the victim's slot
[[fault]]
patch = "tests/faults/victim_pointer_stays.patch"
fails = "bench"

# The capture check: one gate ahead of an ungated core flop inverted in the
# final netlist
[[fault]]
name    = "capture_inverted_gate"
build   = "python3 tests/cases/capture_fault.py build/flow/tl1_final.v build/flow/synth/tl1.v --out build/flow/tl1_final.v"
command = "make check-capture"
says    = "compared flops differ"
needs   = ["build/flow/tl1_final.v", "build/flow/synth/tl1.v", "build/flow/orfs/reports/asap7/tl1/base/scan_chains.txt"]

# The scan shift check: two flops of a chain trade places
[[fault]]
name    = "scan_flops_swapped"
build   = "python3 tests/faults/scan_swap.py build/flow/tl1_final.v"
command = "make check-scan"
says    = "SCAN FAIL"
needs   = ["build/flow/tl1_final.v", "build/flow/orfs/reports/asap7/tl1/base/scan_chains.txt"]

# The reset check: the owed-line count left without its reset
[[fault]]
name    = "xprop_lost_reset"
patch   = "tests/cases/xprop_lost_reset.patch"
command = "make check-xprop"
says    = "fill_ready is unknown"
needs   = ["build/flow/synth/tl1.v"]

# The Vt mix check: a netlist with 30% SLVT cells
[[fault]]
name    = "vt_over_limit"
build   = "cp tests/cases/vt_over_limit.v build/flow/tl1_final.v"
command = "make check-vt"
says    = "vt: FAIL"
needs   = ["build/flow/tl1_final.v"]

# The clock-tree check: one gated leaf net of the clock a hundred times as
# resistive in the extracted parasitics
[[fault]]
name    = "clock_net_resistance"
build   = "python3 tests/faults/clock_net_resistance.py build/flow/orfs/results/asap7/tl1/base/6_final.spef"
command = "make check-clocks"
says    = "FAIL, skew"
needs   = ["build/flow/tl1_final.def", "build/flow/orfs/results/asap7/tl1/base/6_final.spef"]
