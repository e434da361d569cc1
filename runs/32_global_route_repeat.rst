================================================
Run 32: Why the Global Route Stage Did Not Repeat
================================================

Run 32 is ``make signoff NUM_CORES=8`` from a clean clone of ``4a39767`` (release 1.2's flow and views), started at
21:42 UTC on a newly laid machine. Its stages up to the tree step equal runs 30 and 31 (``4_1_cts`` ``f9b6a354b8a1``),
and its global-route database is a third one, ``c0afd430ad19`` (run 30 ``0ed1834daaca``, run 31 ``23f723a90d9f``). It
was stopped in detailed routing, since it could not rebuild the committed views, and its tree database served the scratch
runs below. Those runs are ORFS's ``do-5_1_grt`` in build folders of their own, some with a copy of the flow's
``global_route.tcl`` that writes the database, guides and DEF after each step; the copy and the probes are not committed.

====  ==========================================================  ==========  =============================================
Runs  Stage as run                                                Threads     Global-route database (first 12 of SHA-1)
====  ==========================================================  ==========  =============================================
2     pin access alone, on the tree database                      8           ``6145f47010f5`` both, the same access points
1     pin access alone, on the tree database                      1           ``6145f47010f5``; 20 min 39 s against 3 min 51 s
2     the stage, side by side                                     8           ``0ed1834daaca`` (run 30's), ``23f723a90d9f``
                                                                                (run 31's); their guides differ in one net
3     the stage, writing each step's database, guides and DEF     8           ``c0afd430ad19`` twice, ``0ed1834daaca`` once
3     the later steps, from the database after pin access, with   8           ``9ed6d1f3a10e`` all three
      pin access left out
2     the same, on one thread after pin access                    8, then 1   ``9ed6d1f3a10e`` both
2     from the database after pin access, pin access run again    8           ``ae152520a70a``, ``794e5fe12603``
2     the stage on one thread, from the tree database             1           ``b879accd1150`` both (1,779 s and 1,792 s)
====  ==========================================================  ==========  =============================================

In the three runs that wrote each step, the database after pin access, the guides after the first global route and after
each incremental route, the DEF after each repair and the final ``route.guide`` were the same in all three, and the final
databases still differed, in 1,246 bytes: the lists of access-point ids of some pins, with the same points. So pin access
on eight threads leaves a different state in memory from run to run, though it writes the same access points, and the
incremental global routes after repair add the access points of the new and moved cells in an order that depends on it.
Where that order reaches a pin's chosen access point, a net's guides change too (run 31, and the second of the first
pair). Started from a database that already holds the access points, with pin access left out, the rest of the stage
repeats at eight threads.

The fix is one line in the stage's hook (``flow/grt_layers.tcl``, commit ``5997dd6``): ``set_thread_count 1`` ahead of
the stage's pin access. The stage then takes about 30 minutes instead of 8. The same commit gives detailed routing a
fixed 14 threads (``flow/route_threads.tcl``), so that two builds fit in one working session; the other stages keep
``NUM_CORES``. Not done: finding the code behind the state that pin access leaves; the flow's later stages were not
probed for the same kind of difference beyond the repeats of runs 25 and 26.
