Leaf buffers at the tree stage, the repair without clock splits, and a threshold-voltage touch-up
=================================================================================================

This record covers three changes and the runs that judged them. Timing is in ps.

- Commit cfb96b9 gives far leaf flops a buffer near them at the tree stage, for the clock slew at TT. Trials ran on run 16's placement up to the repair stage.
- Run 19 is run 16's routes with the post-route repair of commit 9bfcba5, which leaves clock nets out of the splits (f57a67a).
- Commit 7fcdd1a adds a setup touch-up by threshold-voltage swaps on the routed database (``make swap``). Run 20 is run 19's database after that stage, finished and signed off.

Leaf buffers at the tree stage
------------------------------

Run 17 read 117.3 ps of clock-pin slew at TT against 60 ps on 12 flops. These were four ``head_entry`` flops of link 0 and eight ``hold_address`` flops of bank 14. On run 16's tree database the cause is where the tree builder put the leaf buffers:

- ``clkbuf_4_11_0`` of link 0's ``head_clk`` tree stands at its H-tree tap at (91.8, 93.0) um. Beside it is only a dummy load. It drives ``head_entry[129]`` to ``[132]`` 60 to 69 um east of it and ``head_entry[119]`` 48 um west.
- ``clkbuf_4_0_0`` of bank 14's ``hold_clk`` tree stands at (269.2, 114.6) um. It drives all eight ``hold_address`` flops from 74 um away.

On that database 40 leaf nets had a flop more than 40 um from its buffer, and 11 had one more than 60 um away.

After the clock tree is built, ``flow/cts.tcl`` now groups the flops that stand more than ``cts_leaf_reach`` (40 um, Manhattan) from their leaf buffer. Each group gets a copy of the buffer, on the same input net, at the group's centre. If a leaf's flops all form one far group, and only dummy loads stay behind, the buffer and its dummy loads move to the group instead. A flop keeps its stage count either way, and the gate trims that follow measure the new tree.

The trials ran the tree, global route and repair stages on run 16's placement at 3 threads. Clock-pin slew was measured on flops at TT, on global-route parasitics, by a script outside the repository:

===================================  =======================  ===========================  ===========================
Figure                               run 16                   trial, 40 um                 trial, 30 um
===================================  =======================  ===========================  ===========================
far flops, copies, moves                                      113, 38, 4                   272, 110, 8
tree stage setup / hold              -5.0 / +8.1              -6.6 / +8.1                  -8.7 / +8.1
hold buffers at the tree stage       3,165                    3,076                        3,274
global route WNS / TNS / hold        -270.2 / -24,469 / -1.6  -257.4 / -146,215 / -42.3    -180.8 / -49,323 / -9.4
repair stage WNS / TNS / hold        -23.6 / -256.7 / +10.1   -38.5 / -94.3 / -9.3         not run
worst flop clock slew, global route  93.4 (bank 14)           60.4 (completion record 12)  60.4 (completion record 12)
flops over 45 / 60 ps, global route  75 / 15                  61 / 2                       33 / 1
worst flop clock slew, repair stage  130.0 (link 0)           61.4 (completion record 12)  not run
flops over 45 / 60 ps, repair stage  89 / 12                  55 / 3                       not run
===================================  =======================  ===========================  ===========================

At the repair stage the estimate came close to the routes: it read 130.0 and 100.1 ps, and run 17's routes gave 117.3 and 92.5 ps. After the global route alone it read 56 ps for the same link 0 flop. With the copies, the slowest flop pins are those of completion record 12, whose leaf was not changed: all 15 of its flops stand within 25 um of its buffer. The estimate put them at 55.9 ps in run 16, and run 17's routes gave 46.9 ps. Every other flop is at 49.7 ps or below. The limit of 30 um took the 45 ps count from 61 to 33, but not the worst pin, so 40 um was kept.

The repair stage's hold of -9.3 ps is one scan path (``u_egress_xbar.group_data[1][302]`` to a drain input register). Its setup misses all start at link 0's ``read_pointer[1]`` and end at the head clock gates, a class that the post-route repair closes. These trials did not go on to detailed routing. The whole flow with the copies has not run.

Run 19: the repair without clock splits
---------------------------------------

==========================================  ==================================================================
Step                                        Result
==========================================  ==================================================================
splits on the extracted routes              134 signal nets, no clock net
``repair_design`` at SS                     39 buffers on 40 nets, 1 cell resized
``repair_timing -setup``, 12 ps margin      31 cells resized (16 of them by threshold voltage), worst +12.1 ps
``repair_timing -hold``, 10 ps margin       3,867 hold buffers, worst +10.0 ps
legalization                                4,068 cells new, moved or resized, the rest locked
detailed route of all 109,142 nets          0 violations after 27 iterations, 133.9 minutes at 12 threads, 41.2 GB peak
==========================================  ==================================================================

Router violations after each iteration: 49,774, 6,238, 4,458, 228, 63, 45, 45, 10, 10, 5, 5, 2, 2, then 1 for thirteen iterations and 0. Run 18's lone M3 spacing marker did not come back. The repair's own report::

    before
      slow: setup -7.2 ps, hold -9.8 ps
      fast: setup 174.2 ps, hold -21.0 ps
      endpoints failing at either corner: setup 7, hold 541
    after
      slow: setup -4.1 ps, hold 14.8 ps
      fast: setup 173.1 ps, hold 4.5 ps
      endpoints failing at either corner: setup 1, hold 0

With no clock splits, hold is met at both corners, and slew and load are met at SS. Setup fell from +12.1 ps before the new routes to -4.1 ps after them, on ``gen_link[1].u_link_ingress.credit_pending``. So routing every net again cost 16.2 ps on that path, twice the 8.2 ps of run 17, and a wider margin would only move the loss elsewhere.

The threshold-voltage touch-up
------------------------------

``flow/vtswap.tcl`` (``make swap``, commits 7fcdd1a and 21bfa84) reads the repaired database and the parasitics extracted from its routes. On the worst path it swaps the combinational cell with the longest stage for that cell's SLVT flavour, if placement allows that flavour. It then times the path again, and repeats until setup reaches 5 ps or the worst path has no such cell left. Flavours share their footprint and pin shapes, so no wire moves and the parasitics stay valid. The stage stops if an instance changes in any other way, or if a connected net has no wires afterwards. The database is written without extraction, so the router's patches stay.

The first version called ``repair_timing -setup`` with threshold-voltage swaps only. It crashed in ``GlobalRouter::addDirtyNet`` on the first swap unless an incremental global route was open around it. With one open, it made 9 swaps and reached +2.7 ps, but closing that route tore up the detailed wires of the 35 nets at the swapped cells. Run 20's first sign-off was stopped for that reason, before any check had ended, and the wire check was added. ``repair_timing`` with placement estimates set crashed in the same place.

On run 19's database the stage made 3 swaps (an OR4x1, an AO21x1 and an OR3x1, all from LVT to SLVT), and no net lost its wires::

    before
      slow: setup -4.1 ps, hold 14.8 ps
      fast: setup 173.1 ps, hold 4.5 ps
      endpoints failing at either corner: setup 1, hold 0
    after 3 swaps
      slow: setup 2.7 ps, hold 14.8 ps
      fast: setup 173.1 ps, hold 4.5 ps
      endpoints failing at either corner: setup 0, hold 0

The worst path then ended at ``gen_link[3].u_link_ingress.stored_count[2]``, with no cell left to swap, at +2.7 ps against the margin of 5 ps. The wire check was seen to fail once on a bad input: a copy of run 19's database with the wires of one net (``_004362_``) taken off stopped the stage with "1 connected nets have no wires after the swaps". The checks for a change other than a flavour and for a lost instance have not been seen to fail on a bad input.

Run 20: sign-off
----------------

``scripts/signoff_all.sh`` with ``ZCE_SIGNOFF_RECORD=1`` ran ``make final`` in the tree of commit 21bfa84 on run 19's database, so only the touch-up and the finish ran. It then ran ``signoff run`` beside the project's checks. The whole script took 102.5 minutes, of which the sign-off command took about 93.

=================================  ==========================================  ==========================================
Check                              Run 18                                       Run 20
=================================  ==========================================  ==========================================
setup at SS, ``func``              -82.1 ps, 648 endpoints (clock split)        +2.7 ps (``gen_link[2]`` ``head_entry[144]`` to ``gen_link[3]`` ``stored_count[2]``)
hold at SS / TT / FF, ``func``     not recorded / -11.0 / -26.8 ps              +14.8 / +10.8 / +4.5 ps
hold at SS / TT / FF, ``shift``    not recorded / -11.0 / -26.8 ps              +10.2 / +8.1 / +4.5 ps
slew at SS / TT / FF               none over the limit                          none over the limit (electrical 13 of 13)
clock slew at TT                   not ended                                    118.47 ps on 12 of 23,564 pins (limit 60)
port skew at SS                    not ended                                    29.5 ps of 47.1 on ``core_clk``, 7.5 of 94.2 on ``lite_clk``
routing                            not ended                                    0 violations, 0 shorts, 0 of 113,312 nets open
DRC beyond the stock rules         none (deck on 166 of 828 windows)            none (3 of 3 items)
LVS                                clean                                        clean (7 of 7 items)
static IR drop (estimates)         passes                                       2.11% on VDD, 2.81% on VSS (at most 3%)
placement, grid, power, corners    pass                                         pass
=================================  ==========================================  ==========================================

The run ended with ``SIGNOFF FAIL zce (not signed off): 24 passed; failed: routing, slack, record; open: clocks``. Routing, slack and record failed only because their rows in ``signoff/pending`` had nothing left under them. The setup and hold rows, the routing row and the record row are removed. The run wrote its 18 figures to ``runs/signoff.csv``, which is committed. The one miss left is the clock slew at TT, which is pending. The 12 flops hang on the two leaf nets that run 17 named, because run 20 keeps run 16's clock tree. The next flop is at 50.9 ps.

The project's scripts pass on run 20:

- the floorplan check
- the scan shift simulation (16 chains of 87 to 1,565 flops, 201 s)
- the reset X-check
- the SLVT share (1,767 of 111,468 standard cells, 1.59%)
- the port clocks (skew 11.7 to 42.8 ps)
- the per-bank slack (worst request hold at FF +4.5 ps at bank 3, worst return setup at SS +51.9 ps at bank 13)
- the figure self-tests
- the drain latency (6 cycles from every bank on the RTL and the netlist) and its self-test
- the hand-off and its self-test; its IR report reads 2.09% on VDD and 2.75% on VSS of 0.63 V at 100.0 mW with the workload activity (estimates)

Next run
--------

A clean-checkout ``make signoff`` of the current tree puts the leaf buffers of cfb96b9 through routing for the first time. Its post-route repair and the touch-up then run on new routes. The stage times of runs 16, 19 and 20 sum to about 4 h 30 min up to the GDS, and sign-off took about 93 minutes in run 20, so the whole run is estimated at about 6 hours.
