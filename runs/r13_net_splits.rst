Net splits in the post-route repair
===================================

Run 18 is run 16 (commit 097ce2b) with the post-route repair of commit f11b9ed on its routed database, then finished and signed off in the tree of commit d3b0e8b. It keeps the router's patches (the database is written before extraction) and adds three changes for the misses of run 17. Timing is in ps.

Changes
-------

Run 17 left 12 pins over the slew limit and 12 clock pins over the clock slew limit. ``repair_design`` judges the nets it buffers on its own estimate, and it left the pins that the extracted routes put at up to 423 ps, led by one BUFx5 that drives three OA222 select inputs over 134 um. ``flow/split_nets.tcl`` reads the slew on the extracted parasitics before the repairs and gives the slow loads of each such net a buffer halfway between the driver and those loads. In run 18 it also buffered the slow flops of clock leaf nets over 55 ps at SS, among the flops.

The repair's margins became 12 ps for setup and 10 ps for hold, since the new routes of run 17 took up to 8.2 ps of setup and 5.3 ps of hold from a path.

The first attempt routed for 112 minutes and then stopped on open nets. The splits had run before ``global_route -start_incremental``, and the incremental router routes only the nets that change after it starts, so the 91 split nets had no guides and the detailed router left them open. Commit f11b9ed starts the incremental route first, and the repair now stops at once when a connected net has no guides. That check finds the 91 nets on the failed database in 4 seconds.

The repair
----------

==========================================  ==================================================================
Step                                        Result
==========================================  ==========================================================================
splits on the extracted routes              140 nets: 134 signal nets and 6 clock leaf nets
``repair_design`` at SS                     39 buffers on 40 nets
``repair_timing -setup``, 12 ps margin      31 cells resized, worst +12.1 ps
``repair_timing -hold``, 10 ps margin       3,864 hold buffers, worst +10.0 ps
legalization                                4,071 cells new, moved or resized, the rest locked
detailed route of all 109,142 nets          1 violation left after 53 iterations, 111.0 minutes, 32.4 GB peak
==========================================  ==================================================================

Router violations after each iteration were 50,168, 6,411, 4,482, 263, 37, 32 and then 14 or fewer, and 1 from the 40th iteration on. The last one is an M3 spacing marker between ``net23282`` and VSS at (101.59, 67.47) um, which the first attempt also ended with. The repair's own report::

    before
      slow: setup -7.2 ps, hold -9.8 ps
      fast: setup 174.2 ps, hold -21.0 ps
      endpoints failing at either corner: setup 7, hold 541
    after
      slow: setup -82.1 ps, hold 5.6 ps
      fast: setup 173.3 ps, hold -26.8 ps
      endpoints failing at either corner: setup 648, hold 6

Its report of slew and load after the route is empty: no pin is over a limit at SS.

The clock splits
----------------

All 648 failing setup endpoints start at one flop, ``gen_link[0].u_link_ingress.head_entry[144]``. Its clock now passes a split buffer whose stage takes 120.8 ps, from the output of ``clkbuf_4_10_0`` at 427.7 ps to the flop's pin at 548.9 ps. The worst path ends at the clock gate of ``u_ingress_xbar.gen_writer[0]`` at -82.1 ps. All six hold misses at FF end at flops behind split buffers (``head_entry[142]`` to ``[145]`` of link 0 and ``record[50]`` of completion record 20), at down to -26.8 ps. The repairs had timed the new clock nets before they were routed, so they saw none of that latency. Commit f57a67a leaves clock nets out of the splits, and the clock slew is to be fixed in the tree stage.

Sign-off
--------

``scripts/signoff_all.sh`` ran ``make final`` and then ``signoff run`` beside the project's checks, which is new in commit 256ef07. The checks that had ended when this record was written:

=================================  ==========================================  ==========================================
Check                              Run 17                                       Run 18
=================================  ==========================================  ==========================================
setup at SS                        -2.7 ps, 2 endpoints                         -82.1 ps, 648 endpoints (clock split)
hold at TT / FF, ``func``          +10.7 / +2.7 ps                              -11.0 / -26.8 ps, 3 and 6 endpoints (clock split)
slew at SS / TT / FF               12 / 4 / 4 pins, worst 403 ps                none over the limit
DRC beyond the stock rules         6 rule classes (patches lost)                none (deck on 166 of 828 windows)
LVS                                29 wires missing from the GDS                clean
static IR drop                     passes                                       passes
=================================  ==========================================  ==========================================

The electrical, DRC and LVS checks fail only because their rows in ``signoff/pending`` have nothing left under them, and those rows are removed. The routing, clock and record checks had not ended after 72 minutes, and this record does not give them.

The project's scripts pass on run 18: the floorplan check, the scan shift simulation (16 chains, 212 s), the reset X-check, the SLVT share (1,764 of 111,471 cells, 1.58%), the port clocks (skew 11.9 to 43.8 ps), the per-bank slack (worst request hold at FF +1.4 ps at bank 14), the figure self-tests, the drain latency (6 cycles from every bank on the RTL and the netlist) with its self-test, and the hand-off with its self-test. The hand-off of this run still used the default activity for its IR report.

Next run
--------

The repair of commit f57a67a keeps the signal splits and the wider margins and leaves clock nets alone. On run 16's routes it would be expected to keep run 17's timing with its margins raised, and run 18's slew, DRC and LVS, but it has not run. The clock slew at TT (117.3 ps in run 17) is to be fixed in the tree stage.
