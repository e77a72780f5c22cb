Post-route repair on run 16's routes
====================================

Run 17 is run 16 (commit 097ce2b) with the post-route repair of commit ed15a6d added on its routed database, then finished and signed off. Before it, four trials on the same routes found why the repair of the previous record had diverged. Timing is in ps.

The repair's view of timing
---------------------------

The earlier repair extracted the routes with ``extract_parasitics`` and timed them in the same session. It read FF hold at -84.0 ps where sign-off read -21.0 ps. A report of one register read path showed why: the net of ``place21970`` carried 1.56 fF in the repair's session and 13.44 fF in sign-off's, which is its pins alone. The clock arrival at ``u_config.access_read_data[1]`` was 261.0 ps against 386.3 ps. In this version of OpenROAD, ``extract_parasitics`` does not annotate the timer, so every wire was ideal. The repair now writes the SPEF and reads it back once for each corner. It also gives the cuts the resistance that sign-off sets before it extracts (17.2 ohm on V1 to V3 down to 6.3 ohm on V8 and V9), since the technology LEF gives them none. ``finish.tcl`` extracts with the same cut resistance.

With that, the repair's own report on run 16's routes equals sign-off's figures::

    before
      slow: setup -7.2 ps, hold -9.8 ps
      fast: setup 174.2 ps, hold -21.0 ps
      endpoints failing at either corner: setup 7, hold 541

SS hold reads -9.8 ps against sign-off's -2.3 ps because the flow frees ``scan_en`` and so also times the scan inputs in ``func``.

The route after the repair
--------------------------

The router does not go on from the wires of a routed database. Every trial below kept the wires of the nets that the repair left alone and ran at 14 threads unless stated.

===================================================  ======================================================================
Trial                                                Router
===================================================  ======================================================================
no repair, 7 threads, with and without an            0 violations at 10% and 20%, then DRT-1231 on
incremental global route                             ``gen_bank[1].u_bank.hold_data[87]/SE``, about 10 minutes in
no repair, with a retry that takes that pin's net    DRT-1231 after 4.6 minutes; the second attempt was stopped at the
off                                                  start of its first iteration to free the machine
FF hold repair on ideal wires, 1,478 cells changed   0 at 20%, 2,326,313 at 30%, stopped
SS and FF repair on the SPEF, 1,796 cells changed,   0 at 20%, 2,194,020 at 30%, stopped
every scan enable net taken off as well
===================================================  ======================================================================

The warnings of the last two trials (``marker bloat``) named mostly scan enable nets and their neighbours on M2 and M3. The scan flop's SE pin is drawn on M2 across the cell, and the trial that routed every scan enable net afresh diverged all the same, so the cause lies in the router and was not found. The repair therefore takes the wires off every signal net and routes the whole design again from its guides, as the first detailed route did.

Run 17
------

Run 17 gave run 16's routed database to the repair of commit ed15a6d at 14 threads, then ran ``finish.tcl`` and ``scripts/signoff_all.sh`` on it, in a copy of the tree at commit ed15a6d with every earlier stage of run 16 kept. The repair took 126.8 minutes in all:

==========================================  ==================================================================
Step                                        Result
==========================================  ==================================================================
load, extraction, SPEF written and read     sign-off's figures, as above
``repair_design`` at SS                     170 buffers on 154 nets, 0 left over the limit less 10%
``repair_timing -setup``, 5 ps margin       9 cells resized, worst +5.5 ps
``repair_timing -hold``, 8 ps margin        2,779 hold buffers, worst +8.0 ps (``gen_bank[2]`` SRAM ``wd_in[41]``)
legalization                                2,957 cells new, moved or resized, the rest locked
detailed route of all 109,142 nets          0 violations after 17 iterations, 117.0 minutes, 38.9 GB peak
==========================================  ==================================================================

Router violations after each iteration were 50,277, 6,499, 4,584, 243, 43, 34, 34, 12, 9, 5, 5 and then 1 until the last, which ended at 0. The first four took 29.2, 34.8, 21.4 and 11.7 minutes, against 28.5, 39.0, 22.3 and 11.8 in run 16's first route. The repair's own report after its route::

    after
      slow: setup -2.7 ps, hold 8.4 ps
      fast: setup 173.8 ps, hold 2.7 ps
      endpoints failing at either corner: setup 2, hold 0

Sign-off
--------

``signoff run`` on run 17 ends SIGNOFF FAIL. Timing improved in every class, and the routing, DRC and LVS checks failed on the saved routes:

=================================  ==========================================  ==========================================
Check                              Run 16 (first route, no repair)              Run 17 (with the post-route repair)
=================================  ==========================================  ==========================================
setup at SS                        -7.2 ps, 5 endpoints, TNS -14.7 ps           -2.7 ps, 2 endpoints, TNS -4.6 ps
hold at SS / TT / FF, ``func``     -2.3 / -8.7 / -21.0 ps                       +13.1 / +10.7 / +2.7 ps
hold at SS / TT / FF, ``shift``    -4.2 / -8.7 / -17.7 ps                       +9.4 / +7.8 / +2.7 ps
output hold at FF                  -8.0 ps at ``scan_out[15]``                  +11.4 ps
slew at SS / TT / FF               207 / 81 / 74 pins, worst 555 ps             12 / 4 / 4 pins, worst 403 ps
clock slew at TT                   118.6 ps, 12 pins                            117.3 ps, 12 pins
static IR drop VDD / VSS           2.10% / 2.64%                                2.10% / 2.82%
cell area, placed cells            17,588.5 um2, 107,428                        17,805.9 um2, 110,377
wire length                        1,710,182 um                                 1,709,719 um
routing                            0 markers                                    57,944 markers (Min_Area, Corner_Spacing)
DRC beyond the stock rules         none                                         6 rule classes, V1.M2.EN.2 31,760
LVS                                0 shorts, 0 opens                            29 database wires missing from the GDS
=================================  ==========================================  ==========================================

The routing check names its cause::

    fail rules/Min_Area/M2 | 35492 in build/signoff/zce/routing/violations.txt
    note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The repair wrote ``8_eco.odb`` after it had extracted the new routes for its report, so the database lost every patch that the router had added for minimum area and via enclosure. Commit 7a66bfe writes the database before the extraction. The DRC markers (V1 enclosure by M2, corner spacing on M2 and M3) and the wires missing from the GDS are most likely the same loss, but only a new run of the repair will show it, and none has run yet. Extraction leaves the patches out in any case (as sign-off's note says), so the timing figures above do not depend on them.

The remaining setup miss runs from ``gen_link[1].u_link_ingress.head_entry[144]`` to ``gen_link[1].u_link_ingress.credit_pending``. The repair had left no setup endpoint below +5.5 ps, so the new routes took up to 8.2 ps from a path. The 12 slew pins are led by the same OA222 select inputs (``_104878_/B1``, 403 ps) as in run 16; the repair had left none of them over the limit less its margin. The clock slew at TT comes from two leaf nets of link 0's ``head_clk`` tree (``clknet_4_10_0`` and ``clknet_4_11_0``), where one BUFx12f drives 6 or 7 ``head_entry`` flops spread over 108 and 122 um. The repair does not touch clock nets, and no tree-stage change has been tried.

The project's scripts on run 17 pass: the floorplan check, the scan shift simulation (16 chains), the reset X-check, the SLVT share (1,874 of 110,377 cells, 1.70%), the port clocks (skew 11.4 to 43.2 ps), the figure self-tests and the per-bank slack (worst request hold at FF +2.7 ps at bank 3, worst return hold at FF +8.3 ps). The drain latency check gives 6 cycles from every bank on the RTL and on run 17's netlist (198 s), and its self-test passes. The hand-off and its self-test pass, and the hand-off's own IR estimate reads 6.25% on VDD and 4.60% on VSS of 0.63 V, as in run 16. Finishing, sign-off and the scripts took 101.7 minutes.

Run time and the flow
---------------------

A whole ``make signoff`` with this repair would route twice. The first detailed route of ``droute.tcl`` now stops after its first iteration (commit ed15a6d), since the repair takes its wires off and its routes serve only for extraction. At run 16's and run 17's times that gives about 5 hours 24 minutes less 107 minutes plus 127, about 5 hours 44 minutes from synthesis to the summary. No run has yet started the repair from such a first route, so its effect on the repair's result is not measured.

CI test 19 ran ``.ci/run`` on a clean clone of commit 7a66bfe at 6 threads, beside run 17's scripts, and passed 10 of 10 checks in 25.5 minutes. The later commits of this record change only documents and ``signoff/pending``, and the function checks under ``signoff`` passed again on them.

Not run
-------

The post-route repair with the database written before extraction has not run, so neither routing, DRC and LVS nor the timing of a route that keeps its patches is known. ``runs/signoff.csv`` was not renewed, so the record check fails on the hold figure. The clock slew at TT, the last setup endpoints and the slew pins are open.
