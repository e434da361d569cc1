================================
Power Audit of Release 1.1 Draft
================================

9.1 Workload Power
------------------

Sign-off computes the power of the routed eco database at TT with the activity of the ``+test=workload`` run
(22,379 cycles, 21 timesteps, 168 lines). Run 25 gives 88.09 mW. Of that figure, 30.00 mW is the fixed macro power
of the sign-off configuration (6, 4 and 2 mW per macro, the figures of the requirements for IR analysis), which no
activity or design change moves. The other 58.09 mW is the sum of the instance powers, of which 33.37 mW are the
eight macros as their Liberty models them. The groups that sign-off reports for run 25 are given below.

=============  ========
Group          mW
=============  ========
clock          7.007
sequential     6.916
combinational  10.804
macro          63.365
total          88.093
=============  ========

The instance powers of run 25, summed by the units of ``make count-cells``, are given below.

===========================  ========  ========  =======
Unit or kind                 Cells     mW        Share
===========================  ========  ========  =======
SRAM macros                  8         33.365    57.4%
lanes                        25,811    7.578     13.0%
clock tree                   1,564     6.812     11.7%
repair buffers               4,720     3.987     6.9%
``u_state_store``            5,902     1.678     2.9%
``u_bcast_pipe``             779       1.431     2.5%
``u_coef_stage``             3,500     0.773     1.3%
``u_output``                 5,813     0.608     1.0%
port buffers                 748       0.509     0.9%
``u_sequencer``              2,570     0.368     0.6%
``u_ingress``                533       0.286     0.5%
``u_ring_buffer``            3,278     0.171     0.3%
hold buffers                 3,842     0.169     0.3%
``u_config``                 1,220     0.150     0.3%
``u_interp``                 2,345     0.101     0.2%
``u_sample_buffer``          754       0.064     0.1%
other units and kinds        108,234   0.041     0.1%
total                        171,621   58.093    100.0%
===========================  ========  ========  =======

9.2 Macros
----------

The kit's macro models charge 1.345 pJ on every edge of a clock pin, with no condition on the chip enable or the
write enable. The enable, address and data pins carry only their own input energy. The single-port macros have one
clock pin (``clk``) and the register files two (``rclk`` and ``wclk``, both tied to the same clock in the wrapper).
Every macro clock pin is on the ungated tree, so each pin costs 2.69 mW whatever the macro does, and 32.28 of the
33.37 mW of macro power in run 25 is clock-pin power. Leakage is 0.129 mW a macro (1.031 mW in all), so the
power that depends on the enables, addresses and data at all is 0.054 mW for the eight macros.

The accesses per timestep of each macro in the workload of run 25 are given below, beside the accesses that the
schedule needs. Enabled cycles are the duty of ``ce_in`` (``ren_in`` and ``wen_in`` for the register files) times the
workload's 22,379 cycles, divided by its 21 timesteps. They include the 232 configuration writes of ``coef_ram`` and
the clearing after reset, which enables every macro for its 256 clear cycles and about 10 reset cycles (12.7 a
timestep when spread over the run). The saving is the clock-pin power that goes if each clock pin were clocked only in the
cycles its enable is high, before the cost of one clock gate per clock pin (0.86 uW each in run 25).

=========================  =================  ==========  ===============  ========  =========  ========
Macro                      Enabled cycles     ``we_in``   Planned reads    Power     Clock pin  Saving
                           per timestep       cycles      and writes       (mW)      (mW)       (mW)
=========================  =================  ==========  ===============  ========  =========  ========
``coef_ram``               243.1              11.0        232, 0           2.847     2.690      2.076
``ring_ram_0``             38.7               14.7        24, 2            2.830     2.690      2.592
``ring_ram_1``             38.7               14.7        24, 2            2.821     2.690      2.592
``ring_ram_2``             30.7               14.7        16, 2            2.820     2.690      2.613
``state_ram_0``            120.0 / 132.7                  120, 120         5.512     5.380      4.742
``state_ram_1``            120.0 / 132.7                  120, 120         5.511     5.380      4.742
``state_ram_2``            120.0 / 132.7                  120, 120         5.512     5.380      4.742
``state_ram_3``            120.0 / 132.7                  120, 120         5.512     5.380      4.742
total                                                                      33.365    32.280     28.842
=========================  =================  ==========  ===============  ========  =========  ========

The measured accesses match the schedule exactly. The coefficient macro is enabled in 5,104 cycles, which are the
232 configuration writes and 29 reads for each of the 168 lines. The state macros read 60 words for each of their 42
lines, and write as often plus 266 cycles of clearing. A ring macro is enabled for 8 reads of each of its lines, two
writes a timestep and the same 266 cycles of clearing (812.5 cycles for ``ring_ram_0``, 644.5 for ``ring_ram_2``),
and its ``we_in`` is high in exactly the clearing and write cycles.

The buffers of each macro's own clock chain (``sram_clock_*``) take 0.041 to 0.055 mW a macro, 0.409 mW in all, and
would gain the same idle share if the gate stood at the root of the chain.

Note that the macro models have no standby state, so the saving is a saving of the model. A real SRAM already draws
little clock energy in a cycle without chip enable, and how much of the 28.84 mW a gated macro clock would save in
silicon cannot be told from the kit's views. A gate on a macro clock also moves the insertion delay of that pin, which
the clock chains of section 9 balance against measured arrivals.

9.3 Registers on the Ungated Clock
----------------------------------

Of the 9,001 flops of run 25, 7,514 are clocked from a clock gate and 1,487 from the ungated tree. Of the ungated
flops, 1,127 take their own QN back into D through at most four cells, none of them an XOR, XNOR or majority cell. In 1,009 of them a single
net of that logic separates loading from holding, so they are registers with a hold multiplexer, 45 registers in
all. The other 118 are mostly counters and state registers whose next value is not a plain choice between hold and
load, and 11 bits of the ``op_x_q`` registers of line end 1, whose logic mixes the enable with the forwarding select
in a form that the search does not resolve within its depth.

The ten largest registers by the power of their flops and hold multiplexers are given below. The load rate is the
duty of the enable net, with its polarity taken from the logic. The saving is the clock-pin power of the flops times
the idle share, plus the power of the hold multiplexer, less one clock gate. The clock-pin power of a flop is taken as
1.254 uW, the median internal power of the 27 ungated flops whose D and QN do not toggle, and never more than the
flop's own internal power.

============================================  =====  =====  ========  =======  ========  ========
Register                                      Flops  Load   Flops     Mux      Total     Saving
                                                     rate   (mW)      (mW)     (mW)      (mW)
============================================  =====  =====  ========  =======  ========  ========
``u_output.output_beat_q``                    85     0.015  0.100     0.001    0.101     0.098
``u_state_store.capture_q``                   48     0.450  0.073     0.016    0.089     0.048
``u_state_store.g_end[1].g_phase[1].op_x_q``  22     0.601  0.041     0.011    0.052     0.021
``u_state_store.g_end[0].g_phase[1].op_x_q``  24     0.601  0.041     0.009    0.050     0.020
``u_state_store.g_end[0].g_phase[2].op_x_q``  24     0.601  0.042     0.008    0.049     0.019
``u_state_store.g_end[0].g_phase[0].op_x_q``  24     0.601  0.040     0.004    0.045     0.016
``u_state_store.g_end[1].g_phase[0].op_x_q``  19     0.601  0.033     0.009    0.042     0.018
``u_state_store.g_end[1].g_phase[2].op_x_q``  20     0.601  0.037     0.005    0.042     0.014
``u_state_store.g_end[0].g_phase[0].op_u_q``  24     0.150  0.028     0.002    0.031     0.025
``u_state_store.g_end[0].g_phase[2].op_u_q``  24     0.150  0.028     0.002    0.031     0.025
============================================  =====  =====  ========  =======  ========  ========

The 45 registers take 1.379 mW, and a clock gate for each of them would save 1.065 mW. The multiplexer power counts only the cells between QN and D. The clock-net load of
the flop pins (0.49 fF a pin) and the data logic that a gate would make redundant are left out.

9.4 Clock Gates and Idle Share
------------------------------

The flow copies each RTL clock gate for groups of nearby registers, so run 25 has 226 gates for 91 RTL gates. The
gates with the most flop power are given below with the mean duty of their enables. The remaining gates of the
coefficient register file, the output queue and the configuration registers have enables below 0.08 and less than
0.005 mW of flops each.

=====================================  =======  =====  ==============  ==============  ==============
RTL gate                               Copies   Flops  Duty            Idle            Flops
                                                                                       (mW)
=====================================  =======  =====  ==============  ==============  ==============
``u_bcast_pipe.u_stage1_gate``         4        256    0.9990          0.0010          0.610
``u_bcast_pipe.u_stage2_gate``         4        256    0.9990          0.0010          0.531
``g_lane[0..5].u_lane.u_lane_gate``    9 to 11  398    0.609 to 0.611  0.389 to 0.391  0.459 to 0.488
``u_ingress.u_beat_gate``              4        158    0.4345          0.5655          0.163
``u_coef_stage.u_capture_gate``        3        126    0.2177          0.7823          0.078
``u_coef_stage.u_distribution_gate``   3        126    0.2177          0.7823          0.071
``u_output.u_admittance_gate``         12       448    0.0075          0.9925          0.038
``u_output.u_propagation_gate``        8        288    0.0075          0.9925          0.034
``u_coef_stage.g_phase[0..2].u_gate``  1        18     0.6006          0.3994          0.024 to 0.027
``g_lane[0..5].u_lane.u_acc1_gate``    1        48     0.2703          0.7297          0.024
``g_lane[0..5].u_lane.u_acc0_gate``    1        48     0.1802          0.8198          0.020
``u_sample_buffer.u_next_gate``        9        299    0.0075          0.9925          0.023
``u_ingress.u_pending_gate``           4        144    0.0075          0.9925          0.020
``u_interp.u_product_gate``            3        74     0.0901          0.9099          0.014
``u_interp.u_sample_gate``             2        64     0.0901          0.9099          0.011
``u_interp.u_result_gate``             2        28     0.0901          0.9099          0.006
=====================================  =======  =====  ==============  ==============  ==============

The 7,514 gated flops take 4.958 mW. A lane gate is enabled in about 13,650 of the workload's 22,379 cycles, close to
the 13,440 issue cycles of 168 lines at 80 cycles each, so the lane registers are already idle in the 39% of cycles
that the schedule leaves them. The workload's preamble of configuration and clearing (about 1,400 cycles) has no
lane work.

The operands of the gated datapath registers were read from the toggle rates of their D and QN pins, as given below.
A D toggle that never reaches QN is switching of the logic in front of the register in cycles that it does not load.

===============================  =====  ======  ==========  ==========  ============  ==============
Registers behind                 Flops  Duty    D toggles   QN toggles  Not taken     D drivers
                                                (M/s)       (M/s)                     (mW)
===============================  =====  ======  ==========  ==========  ============  ==============
``u_lane_gate``, each lane       398    0.61    168 to 170  168 to 170  0.00          0.077 to 0.111
``u_acc0_gate``, each lane       48     0.18    199 to 204  54 to 58    0.71 to 0.73  0.006 to 0.007
``u_acc1_gate``, each lane       48     0.27    199 to 204  49 to 53    0.73 to 0.76  0.006 to 0.007
``u_interp.u_sample_gate``       64     0.090   30.5        25.9        0.15          0.005
``u_interp.u_product_gate``      74     0.090   24.6        24.6        0.00          0.002
``u_interp.u_result_gate``       28     0.090   31.6        31.6        0.00          0.001
``u_output.u_admittance_gate``   448    0.0075  119.1       3.8         0.97          0.106
``u_output.u_propagation_gate``  288    0.0075  183.2       3.5         0.98          0.106
===============================  =====  ======  ==========  ==========  ============  ==============

Every D toggle of the lane operand registers reaches QN, so their inputs do not switch while the lane is idle. The
48-bit accumulate sum feeds both partial sums and toggles about 200 million times a second, and 71 to 76% of those
toggles are not taken by the partial sum behind each gate. The sums that the output stage copies from the lanes
toggle 119 and 183 million times a second at its D pins, and 97 to 98% of those toggles never reach QN, because the
output stage loads them in 0.75% of cycles. Only the power of the last cell in front of each D is counted here
(0.21 mW for the two output-stage groups), because average activity does not say in which cycles the rest of the
logic switches.

9.5 Hold Buffers
----------------

The hold buffers of run 25, by the class of endpoint that they delay (``make hold-classes``), take the power given
below.

====================  =======  =========  ========
Class                 Buffers  Switching  Total
                               (mW)       (mW)
====================  =======  =========  ========
logic inputs          772      0.036      0.087
scan data inputs      2,436    0.028      0.065
SRAM inputs           232      0.008      0.010
several classes       276      0.005      0.007
register data inputs  126      0.001      0.001
total                 3,842    0.078      0.169
====================  =======  =========  ========

The scan-input buffers switch only with the functional data on QN, and scan shift is not part of the workload.

9.6 Candidate Changes
---------------------

The changes below are ranked by the saving measured on run 25. None of them is made in this release.

======================================================================  ============  ==========================
Change                                                                  Saving (mW)   Basis
======================================================================  ============  ==========================
gate ``rclk`` and ``wclk`` of the four state macros by their enables    18.97         macro model, section 9.2
gate ``clk`` of the three ring macros by ``ce_in``                      7.80          macro model, section 9.2
gate ``clk`` of ``coef_ram`` by ``ce_in``                               2.08          macro model, section 9.2
the same idle share on the SRAM clock chains                            up to 0.41    section 9.2
clock gates for the 45 ungated registers with hold multiplexers         1.07          section 9.3
======================================================================  ============  ==========================

The hold buffers (0.17 mW) and the idle share of the gated registers leave little to gain. The repair buffers
(3.99 mW) and the clock tree (6.81 mW) were not split further in this audit.

9.7 Limits of the Audit
-----------------------

The figures come from average toggle rates and duties, one pair for each pin. They cannot say which toggles fall in
cycles in which a unit is idle, how many of a ring macro's write-enable cycles are writes, or how much of the lanes'
combinational power is spent on results that are not kept. That needs activity split by cycle, such as a trace of the
workload or counts taken with the enable as a condition. The activity comes from a run without cell delays, so
glitch power is left out, and every macro figure rests on the kit's abstract views and is an estimate.

The tables are printed by ``make power-audit`` on the sign-off run of run 25 (``POWER_RUN`` its release sign-off
folder, ``POWER_ODB`` its eco ``6_final.odb``), which also walks the routed database for clock roots, hold loops and
hold-buffer classes.
