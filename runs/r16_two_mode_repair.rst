Both modes in the post-route repair
===================================

This record covers run 22, a new build from synthesis on an empty build folder, and the changes to the flow that it carries. Timing is in ps.

Why
---

Run 21's sign-off (*Release run from a clean checkout*) failed on three items:

- setup at SS on 10 endpoints from ``desc_tvalid`` (-15.4), where the flow read +1.1 after the post-route repair;
- hold in ``shift`` from ``s_axil_wdata`` to ``u_regs.access_write_data`` (-12.1 / -3.3 / -1.3 at SS / TT / FF), which no stage timed;
- one slew pin at SS (``_101974_/Y``, 339.4 ps against 320 ps).

The first two have one cause each in the post-route repair:

- it read the constraints before the parasitics, so ``at_mean_arrival`` chose the input ports' reference register on pin loads alone, and it differed from sign-off's;
- it timed ``func`` only. In ``shift`` the lite registers take ``clk`` through the clock mux and the lite delay buffers, and their input ports count from a register near the mean ``core_clk`` arrival.

Changes to the flow
-------------------

- **Post-route repair in both modes** (``flow/eco.tcl``, commits 371e45a and 589a7d9). The stage reads the Liberty files once and defines four scenes: ``slow`` and ``fast`` in mode ``func``, and ``shift_slow`` and ``shift_fast`` in mode ``shift``. It extracts the routes, reads the parasitics into each scene, and only then reads each mode's constraints. The repairs see all four scenes.

  Three properties of the timer shaped this:

  - ``read_sdc -mode`` did not change the mode that commands apply to, so the stage sets the command scene before each mode's files and checks the mode afterwards.
  - ``set_mode`` on a timer with only its default mode renames that mode, so the corners cannot be defined with ``define_corners`` and then moved. Defined that way, the func scenes had no constraints.
  - With ``func`` read first, ``at_mean_arrival`` stopped in ``shift`` on a path of clock ``lite_clk``, which ``shift`` does not have. ``shift`` is therefore read first. The sign-off's SDC procedures keep one list of the ports that have an input delay with a reference pin, to refuse a second one within one set of constraints. The stage empties that list before each mode.
- **Finish report** (``flow/finish.tcl``, commit 402616b). The timing report now reads the constraints after the parasitics. Up to run 21 it read -41.0 where sign-off read -15.4. The layout outputs do not change.
- **Congestion iterations** (``flow/config.tcl``, commit eb71124). The global route and the repair stage now get 50 congestion iterations in place of 10 (see below).

Mechanics tests
---------------

These ran outside the repository, at 4 threads, on this build's databases.

- On ``5_1_gplace.odb`` with placement parasitics, four scenes defined from the Liberty files read the func slacks exactly as ``define_corners`` does: -179.2 / -27.2 (setup / hold) at SS and +50.0 / -42.4 at FF. With a minimum delay of 120 ps added in ``shift`` only, into ``u_regs.access_write_data``, the shift scenes read -86.6 / -108.1 of hold on 43 endpoints. One ``repair_timing -hold`` then inserted 442 buffers, and hold read +11.4 / +0.1 in both modes. The repair therefore sees the shift scenes.
- The stage's own set-up, run on ``6_cts.odb`` up to its first slack report with placement parasitics in place of the extraction, read all four scenes and stopped nowhere.

Run 22
------

The run cloned commit 4626854 into a new folder, with its ``build`` link pointing at an empty folder, and ran ``make route`` at the pinned thread counts.

- Placement read +1.74 and the tree stage -6.6 / +8.1 with 3,076 hold buffers, as in run 21.
- The global route then ended its ten congestion iterations with 68 overflows on M6, in three gcells at y = 108 um under the bank row, at most one track over. Run 21, from the same tree figures, had none. The stage stopped as it should, and wrote ``7_groute_failed.odb`` for inspection.
- Commit eb71124 raises the iterations to 50. Only the global route and the repair stage read the setting. The checkout was fast-forwarded to it, and its ``flow/config.tcl`` was dated before the build so that the stages before the global route were kept. Their outputs are those that a clean build of eb71124 gives, since they do not read the setting.
- The global route then ended without overflow after 30 extra iterations (14.1 minutes). Its timing was worse than run 21's: -291.6 (TNS -133,490.2), hold -57.4, against -219.9 and -1.1. The worst hold path is a scan input of drain 1's input register behind the clock gate ``gen_drain[1].u_drain.u_input_gate``.
- The repair stage inserted 2,076 buffers on 1,042 slew violations (11.6 minutes) and 2,035 hold buffers (19.7 minutes) in its first window. Its full route then needed congestion iterations again, and read -264.8 after it.
- The stage's final round then spent over 50 minutes in ``repair_design`` without finishing its first pass over the 113,505 nets. A stack trace of the process showed each new repeater waiting for the incremental global route (``updateDirtyRoutes``, FastRoute's congestion history) to route the nets it touched. The whole stage had taken 29.8 minutes in run 21. The run was stopped there, after 111 minutes in the repair stage, since it could not reach the GDS and a sign-off within the session.

Global route with less M6 derating, and the final rounds in a session of their own
------------------------------------------------------------------------------------

The overflow lay on M6, which carries 22% of its capacity overall, in gcells under the bank row. The global route and the repair stage were run again outside the repository on run 22's tree database, with the M6 adjustment at 0.10 in place of 0.15:

- **Global route**, at 6 threads (the pinned count is 8) and with ten iterations: no overflow after 18 extra iterations, in 7.1 minutes, against 30 iterations and 14.1 minutes at 0.15. It read -382.4 (TNS -164,431.5) and hold -1.7. The worst setup path runs through a NAND2x2 with 298.8 ps of delay at a 160 ps slew, behind a BUFx10 with 46.8 fF of load. That is the kind of wire that the repair stage buffers, so the slack at this point does not decide between the settings.
- **Repair stage, first window**, at 8 threads:

  ========================  =============================================  ===========================================
  Step                      M6 at 0.15                                     M6 at 0.10
  ========================  =============================================  ===========================================
  ``repair_design``         1,042 nets, 2,076 buffers, 11.6 min            441 nets, 811 buffers, 1.4 min
  ``repair_timing -setup``  -200.2 to -111.4, 893 endpoints left, 9.1 min  -137.2 to -35.2, 24 endpoints left, 8.2 min
  ``repair_timing -hold``   2,035 buffers, 19.7 min                        463 buffers, 1.9 min
  ========================  =============================================  ===========================================

- **Full route of the repair stage**: 32 congestion iterations even at 0.10, 9.4 minutes, -218.9 after it.
- **Final round in the same session**: its ``repair_design`` again sat in the incremental router's congestion history. After 37 minutes it had not ended its first pass, and it was stopped.
- **Final round in a new session**: the same database, written after the full route and read again, as the flow now does, was used. ``repair_design`` buffered 463 slew nets (805 buffers) in about 3 minutes, and the round took 9.0 minutes.
- **End of the stage**: -53.8 (TNS -2,009.8), hold -4.8. Run 21 ended it at -25.4, -97.9 and +8.7.

Commit d9c94a0 makes both changes:

- it sets M6 to 0.10;
- it splits the repair stage into ``grepair.tcl`` (the first window and the full route, into ``7_repair_route.odb``) and ``grepair_final.tcl`` (the final rounds, into ``7_repair.odb``), with their common set-up in ``grepair_setup.tcl``.

The repair-stage sessions above are these scripts, with the M6 setting given on top of the previous configuration. Their databases were put into run 22's build as ``7_groute.odb``, ``7_repair_route.odb`` and ``7_repair.odb``, and the checkout was fast-forwarded to d9c94a0. The global route of that build ran at 6 threads and with ten congestion iterations, not at the pinned 8 threads and the committed 50 iterations, so a clean build of d9c94a0 can route differently from it.

Run 22's first detailed route and post-route repair
---------------------------------------------------

``make final`` then ran in the same checkout.

- **First detailed route**, at 14 threads beside CI test 24: 40,935 router violations after its one iteration, 27.0 minutes (run 21: 39,422 in 19.9).
- **Post-route repair**, at 14 threads: the first run of the two-mode stage on a routed database. Its own report before the repairs:

  ::

      before
        slow: setup -52.3 ps, hold -12.0 ps
        fast: setup 143.3 ps, hold -34.3 ps
        shift_slow: setup 6476.2 ps, hold -10.0 ps
        shift_fast: setup 6671.7 ps, hold -34.3 ps
        endpoints failing in any scene: setup 52, hold 2372

  Its repairs took 12.2 minutes:

  - 84 net splits;
  - ``repair_design`` inserted 24 buffers on 18 nets;
  - ``repair_timing -setup`` took the worst path from -52.3 to -4.3, with 3 endpoints left under the 12 ps margin;
  - ``repair_timing -hold`` found 5,233 endpoints under the 10 ps margin in some scene, inserted 5,244 hold buffers and ended at +10.0.

  Legalization counted 5,517 cells new, moved or resized. The detailed route of all 110,165 nets then started. The run was stopped during that route, so the stage wrote no database and no slack after routing. The stage's set-up, the SDC order, the parasitics in four scenes and the repairs in both modes ran without a stop on this routed database.

CI test 23
----------

``.ci/run`` on a clean clone of eb71124, at 6 threads and nice 5 beside the repair stage, with an empty home folder, passed 10 of 10 checks in 27.8 minutes.

CI test 24
----------

``.ci/run`` on a clean clone of 62889d6, which carries the split repair stage and the M6 setting, at 4 threads and nice 19 beside the first detailed route and the post-route repair, with an empty home folder, passed 10 of 10 checks in 61 minutes.
