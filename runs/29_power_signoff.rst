=========================================
Run 29: First Sign-off of Release 1.2 RTL
=========================================

Run 29 is ``make signoff NUM_CORES=8`` from a clean clone of ``dafd9b0``: release 1.2's RTL (a clock gate in front of
every macro clock pin, gates for the state store's register groups), the tree step for gated macro clocks with a BUFx12
after each macro gate, and the second scan stitch along the balanced tree (run 28). It took about 2 h 20 min on a
machine shared with helper runs, and its tree and global-route databases equal those of the trial in the working build
(tree step SHA-1 prefix ``8ccc28841c81``).

Sign-off ended as below.

::

    FAIL  clocks       8 of 10 items passed, 347 s
            fail slew/func/TT: 80.058 ps (at most 60), u_bcast_pipe.stage1_valid_q$_DFF_P_/CLK; 1 of 9001 pins over
            fail slew/shift/TT: 80.058 ps (at most 60), u_bcast_pipe.stage1_valid_q$_DFF_P_/CLK; 1 of 9001 pins over
    SIGNOFF FAIL fdl_unit (not signed off): 27 passed; failed: clocks, rebuilt, record; not applicable: frozen,
    antenna, levels, faults

``rebuilt`` and ``record`` fail because the committed views and ``runs/signoff.csv`` are release 1.1's. ``clocks`` fails
on one register: ``u_bcast_pipe.stage1_valid_q`` stands at the south-west corner (2.1, 2.2 um) and hangs directly on
the level-3 tree net ``clknet_3_0_0_clk_regs``, whose BUFx12 stands at (69.8, 58.3 um) with four leaf buffers as its
other loads. The tree builder gave the lone flop no leaf buffer of its own, so about 120 um of wire sets its edge. The fix
that followed (``825cafd``) gives a register or gate that hangs on a net between tree levels, more than 40 um from its
buffer, a tree buffer of its own. On the tree step of the same placement it gave two sinks a buffer, the flop's beside
it, and the clock tree check passed (skew 25.7 ps, latest 297.0 ps). It has not been routed or signed off yet. Every other
check passed, and every own check of ``make signoff`` passed.

The figures against release 1.1 are given below.

=========================================  ====================  ====================  ===========
Figure                                     Run 25 (release 1.1)  Run 29                Goal
=========================================  ====================  ====================  ===========
power, workload at TT                      88.09 mW              57.50 mW              85.0 mW
clock, registers, combinational, macros    7.01, 6.92, 10.80,    6.17, 6.04, 10.79,
                                           63.37 mW              34.51 mW
placed cells                               64,184                61,093                62,000
hold buffers, on scan data inputs          3,842, 2,436          1,390, 46             600
setup slack, func at SS                    +12.60 ps             +10.72 ps             0
hold slack, FF                             +4.77 ps              +4.26 ps              0
port groups at SS (worst)                  smp 44.5 ps           hist 43.3 ps          30 ps
skew, latest register (own check)          26.3 ps, 283.6 ps     24.8 ps, 294.2 ps     30, 300 ps
IR drop (worst rail)                       2.11%                 0.83%                 3%
SLVT share                                 5.10%                 5.52%                 32%
wire length                                535,300 um            530,103 um
router markers, LVS                        0, pass               0, pass
=========================================  ====================  ====================  ===========

The macros' 34.51 mW hold the 30 mW of fixed IR power, so their modelled part fell from 33.37 to 4.51 mW. That saving
rests on the kit's abstract views, which charge every clock edge and have no standby state, and is an estimate. The
eight chains hold 1,125 flops each (1,126 in chain 7), and ``make check-scan-shift`` shifted all of them with no wrong
bit. ``make check-scan-hold`` on the eco database gives ``SCAN HOLD PASS: 46 of 1390 hold buffers in front of scan data
inputs, limit 600``.

Not done in this run: the views and record of release 1.2, the integration notes, and the power split by unit.
