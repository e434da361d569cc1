===================================
Run 27: Testbench at Ten More Seeds
===================================

Run 27 is ``make seeds`` at ``5d19f5c``, whose RTL and testbench equal those of ``34253de``. It makes the ten runs of
``design.json`` at the seeds 2 to 11, each as a simulation of its own, four side by side, with the bench built as the
sign-off bench check builds it (Yellowtail-FDL Verification, section 3.4). Sign-off had made them at seed 1 only. Before
the run, the same build was run once at seed 1, and its output equals the logs of ``signoff run signoff/fdl_unit.toml
--only lock,bench`` line for line, apart from the simulator's own report and sign-off's probe lines.

All 100 runs pass. The make took 10.2 s on a machine shared with other work: about 8 s to build the bench and 5.6 s of
simulation over the 100 runs. The table ends as below::

    +test=stream          10    PASS    -                                              0.04    -
    +test=stream          11    PASS    -                                              0.04    -
    ====================  ====  ======  =============================================  ======  =======
    SEEDS PASS: 100 of 100 runs passed

The results by run are given below. The cycle counts come from the ``SUMMARY`` line of each run's log, and show which
runs the seed changes in length as well as in data.

==========================  ========  ===============  ===========  ================================================
Run                         Passed    Cycles           Time s       Changed by the seed
==========================  ========  ===============  ===========  ================================================
``+test=workload``          10        22,379           0.12-0.20    data only, 8 lines and 109 cycles at every seed
``+test=reset +pulse=1``    10        5,714            0.04-0.07    data only
``+test=reset +pulse=2``    10        5,565-5,595      0.03-0.08    data and timing (9 distinct lengths)
``+test=reset +pulse=5``    10        5,422-5,630      0.03-0.07    data and timing (10 distinct lengths)
``+test=sparse``            10        7,218            0.04-0.08    data only
``+test=bcast_reset``       10        1,495            0.01-0.02    data only
``+test=config``            10        10,579-10,975    0.06-0.09    data, timing and 618 to 646 read responses
``+test=backpressure``      10        8,577-10,784     0.05-0.08    data and timing (10 distinct lengths)
``+test=extremes``          10        7,492            0.04-0.07    data only
``+test=stream``            10        6,910            0.04-0.08    data only
==========================  ========  ===============  ===========  ================================================

The workload run releases its beats at fixed cycles and keeps ``hist_ready`` high, so the seed changes its coefficients,
samples and broadcast data but not its figures. Its ``lines_per_timestep`` (8, goal at least 8) and
``line_latency_cycles`` (109, goal at most 112) are those of seed 1.

What a seed adds was seen on a bad model. ``make test-seeds`` builds the bench with a copy of ``tb/fdl_model.sv`` that
rounds ties up instead of to even (``tests/cases/seeds_ties_up.sed``). That bench was then run at the seeds 1 to 11 with
``python3 scripts/seed_runs.py --bench build/verify/seeds/test/ties_up/obj/bench --seeds 1 2 3 4 5 6 7 8 9 10 11``, and
it fails 34 of the 110 runs. ``+test=extremes`` catches the copy at every seed, the workload at nine of eleven (not at
seeds 5 and 7), and the other runs at a few seeds or none, as listed below.

=========================================  ===============================
Run                                        Seeds that catch the bad model
=========================================  ===============================
``+test=extremes``                         1 to 11
``+test=workload``                         1 to 4, 6, 8 to 11
``+test=sparse``                           1, 3, 6, 10, 11
``+test=stream``                           3, 6, 10, 11
``+test=backpressure``                     3, 6, 9
``+test=config``                           1
``+test=reset +pulse=1``                   10
other three runs                           none
=========================================  ===============================

The seed runs were not made on a netlist, and the turnaround bench was not run at other seeds. Sign-off's check that the
runs apply the stated clock period and reset is not part of this build, so it holds for seed 1 alone. ``make test-seeds``
passed at the same commit, with each of its seven bad inputs failing the target.

Release 1.2's RTL
=================

``make seeds`` was made again at ``6598ace``, whose RTL is that of ``b718132`` with the macro clock gates and the state
store's gates. All 100 runs pass, and the workload gives 8 lines per timestep and 109 cycles of latency at every seed.
