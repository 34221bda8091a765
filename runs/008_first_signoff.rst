008 First sign-off runs of both levels
======================================

The sign-off command ran every check of the partition (layout of run
005, bench before its last fixes) and of the top (layout of run 006, copied
aside so the flow could go on). Both are "not signed off". The figures are
from those runs; the fixes of run 007 and the later bench commits came after.

Partition
---------

21 checks passed, among them equiv, rtl, structure, placement, grid,
antenna, routing, slack (42 of 42 items), clocks, crossings, macros, drc and
lvs::

    figures: synth_cells=15039 die_area_um2=1.1373e+06 cell_area_um2=3.1256e+05 setup_slack_ns=1.0486 hold_slack_ns=0.077038
    FAIL  electrical   fail port_buffers: 51 ports meet logic with no buffer or pad between
    FAIL  bench        0 of 10 items passed (AXI read of 0x004 returned 0, expected 3)
    SIGNOFF FAIL srr_partition (not signed off): 21 passed; failed: bench, coverage, mutants, gatesim, power, ir, electrical, goals, record

Cause and fix: the bench and the RTL of that moment disagreed (the bench was
still being completed, and the lanes took their settings one cycle before
the top committed them). Both were mended before run 007; the ten runs now
pass. The port buffers were added in run 007 (electrical 19 of 19 on its
own run). coverage, mutants, gatesim, power and ir could not run on a
failing bench; goals and record follow from them.

Top
---

PASS on bench (14 items), coverage, gatesim (20 items), power, ir, equiv,
rtl, lvs, routing, antenna, crossings, clocks, sdc, constrained::

    FAIL  structure    13 unread inputs not listed: s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0], ...
    FAIL  electrical   capacitance: u_part0/ts_ready_out 317.7 fF (at most 300); port_buffers: 195 ports
    FAIL  slack        output_hold/func/fast_1p32V_m40C: -0.48858 ns, u_axi_regs.s_axi_rdata[27] to s_axi_rdata[27]
    FAIL  mutants      1 of 2 items passed
    FAIL  drc          (the run was stopped in the extra rules after 4 h 40 min; main rules not read)
    FAIL  levels       the partition's run did not pass

Cause and fix: the unread inputs are the byte offset and the unused top byte
of AXI writes, now listed with reasons. The ready output's load and the port
buffers were fixed in run 007 (buf_4 on outputs). The AXI output hold came
from the router's timer crediting the axi_clk source-latency spread as common
path; run 007 repairs against the sign-off timer's view and flat timing now
gives +0.060 ns hold at the fast corner. Mutant survivors were answered by
new bench cases (top 25 of 30 after them, one short of the bar). None of the
run-007 layouts has had a whole sign-off run yet.
