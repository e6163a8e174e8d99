==================================================
r17 Whole sign-off with the port buffers restored
==================================================

1 Run
=====

A fresh clone of commit 737049a, with an empty build folder, ran
``make signoff SIGNOFF_ARGS=--record``: the flow from synthesis to GDS, then
``signoff run -j 4 signoff/tl1.toml --record``, then the project's own checks.
The commit differs from r16's (3f21a9f) only in the hook after global
routing, which now gives every input port whose net reaches a cell other than
a buffer a buffer in front of all its loads; the flow put one on ``trst_n``
and changed nothing else. The RTL is the frozen one of 42d8d57. For its first
hundred minutes the run shared the machine with r16. The machine was shut down about three hours in, while the sign-off command
ran its memory-BIST timing audit at SS; the run never ended, and its log and
build folder were lost with the machine. Every figure below was read from the
run's reports while it ran, before the shutdown.

2 Result
========

No verdict: the run was cut off. Every check that had finished passed:
electrical (19 items), slack (72 items), drc, mutants, gatesim, lvs and ir;
the functional and shift-mode timing audits at SS had ended, the memory-BIST
one had not.

The worst slack of each mode and corner, read from the run's timing reports,
in ps over all path groups. Shift mode times ``clk`` at 100 MHz.

=====  =========  =========  =========  ========  ========  ========
Mode   Setup SS   Setup TT   Setup FF   Hold SS   Hold TT   Hold FF
=====  =========  =========  =========  ========  ========  ========
func   +56.1      +160.1     +216.6     +17.8     +12.4     +5.6
shift  +843.9     +883.7     +906.0     +17.8     +12.4     +5.6
mbist  +60.5      +163.6     +218.9     +17.8     +12.4     +7.2
=====  =========  =========  =========  ========  ========  ========

Static IR drop at the simulated power (72.9 mW, with the specification's
48 mW of macro power) was 1.21% on VDD and 1.25% on VSS, so 1.51% and 1.56%
at 1.25 times peak power, against 3%.

3 Worst paths
=============

The project's triage script on the run's reports (``make triage
TRIAGE_SIGNOFF=1``). Cell, wire and skew in ps; the reports leave out the
input pins, so "cell" holds the nets into each cell.

=====  ====================  =====  =====  =====  ===================================================
Mode   Check                 Slack  Cell   Skew   Start -> end
=====  ====================  =====  =====  =====  ===================================================
func   setup SS              56.1   284.6  -54.3  ``miss_ready`` -> ``u_front.u_miss_port.count[3]``
func   setup SS              60.5   286.5  -50.4  ``fill_valid`` -> ``u_front.u_fill.order_count[4]``
func   setup SS              62.2   291.3  -50.4  ``fill_valid`` -> ``u_front.u_fill.room_two``
func   setup SS              65.4   280.7  -50.4  ``fill_valid`` -> ``u_front.u_fill.room_one``
func   setup SS              65.6   274.7  -54.7  ``miss_ready`` -> ``u_front.u_miss_port.count[2]``
func   hold FF               5.6    74.6   +28.6  ``u_front.u_fill.even_data[160]`` -> bank 1
func   hold FF               6.3    69.6   +18.4  ``u_back.u_crossbar.x_data[100]`` -> reorder macro 1
func   hold FF               7.1    70.9   +24.7  ``u_front.u_fill.even_data[153]`` -> bank 1
func   hold FF               7.2    28.0   +8.1   ``reg_addr[4]`` -> ``u_reg_bridge.request_addr[4]``
func   hold FF               7.8    72.0   +18.8  ``u_back.u_crossbar.x_data[85]`` -> reorder macro 1
shift  setup SS              843.9  119.3  -1.0   ``u_tap.tdo`` -> ``tdo``
shift  setup SS              883.0  67.1   -16.4  ``trst_n`` -> ``u_tap.instruction[0]`` (recovery)
shift  setup SS              897.0  67.1   -16.3  ``trst_n`` -> ``u_tap.instruction[2]`` (recovery)
shift  setup SS              897.1  67.1   -16.1  ``trst_n`` -> ``u_tap.instruction[3]`` (recovery)
shift  setup SS              897.1  67.1   -16.1  ``trst_n`` -> ``u_tap.mbist_start`` (recovery)
mbist  setup SS              60.5   286.5  -50.4  ``fill_valid`` -> ``u_front.u_fill.order_count[4]``
mbist  setup SS              62.2   291.3  -50.4  ``fill_valid`` -> ``u_front.u_fill.room_two``
mbist  setup SS              65.4   280.7  -50.4  ``fill_valid`` -> ``u_front.u_fill.room_one``
mbist  setup SS              65.8   282.8  -55.7  ``miss_ready`` -> ``u_front.u_fill.owed[4]``
mbist  setup SS              67.6   274.2  -55.6  ``miss_ready`` -> ``u_front.u_fill.owed[3]``
mbist  hold FF               7.2    28.0   +8.1   ``reg_addr[4]`` -> ``u_reg_bridge.request_addr[4]``
mbist  hold FF               7.9    32.0   +28.6  ``u_front.u_fill.odd_data[78]`` -> ``even_data[177]``
mbist  hold FF               8.2    28.5   +7.6   ``reg_wdata[2]`` -> ``u_reg_bridge.request_wdata[2]``
mbist  hold FF               8.5    29.3   +8.1   ``reg_addr[3]`` -> ``u_reg_bridge.request_addr[3]``
mbist  hold FF               8.9    32.7   +31.2  wait store ``entry[39].data[8]`` -> ``entry[17].data[48]``
=====  ====================  =====  =====  =====  ===================================================

The shift mode's hold paths are those of the functional mode. The restored
buffer on ``trst_n`` costs its recovery paths 24 ps against r16, with more
than 880 ps left.

4 Own checks
============

Not run: the project's own checks follow the sign-off command in
``make signoff``, and the run was cut off before them.

5 Before and after
==================

================================  ====================  ====================
Figure                            r13 (d09aba4)         r17 (737049a)
================================  ====================  ====================
Setup, SS                         +37.5 ps              +56.1 ps
Hold, FF                          +7.5 ps               +5.6 ps
``clk`` skew, SS, extracted       54.9 ps               not reached
Clock tree wire                   179 mm                93 mm
Global-route overflow, tracks     1,549                 0
Power on the workload             68.1 mW               72.9 mW
IR drop VDD / VSS, simulated      1.24% / 1.51%         1.21% / 1.25%
Cold 1:1 fill figure              18.62 (from the       20.11 (steady state,
                                  stream's start)       pending)
Sign-off verdict                  PASS                  none (cut off)
================================  ====================  ====================

6 Not checked
=============

The DRC deck ran on a share of the die's windows, as the command draws them.
Macro timing and power rest on typical-only views. The output-queue depth
check runs only in the script's bench. The capture cycle of scan is neither
simulated nor a sign-off mode; the scan check shifts only.
