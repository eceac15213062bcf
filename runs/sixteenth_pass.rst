Sixteenth pass: own checks on R32, and run R33
==============================================

This pass ran ``make own-checks`` on R32's top, which no run had measured,
and took R32's first ECO through the second ECO of commit 322529a as run
R33. That commit counts the ECO's port-skew window from the mean arrival
over every register alone, the mean that sign-off's clocks check takes.
R32's window took the tighter of that mean and the port registers' own
(581.4 ps at SS, 19 ps before it), so its leaf delays for input registers
that miss setup stopped at 622.4 ps where the port skew allows 644.9 ps.

Own checks on R32
-----------------

``make -j8 own-checks`` at commit 3ff21db, on R32's final layout and
R32L, in the build folder of runs, Fifteenth pass (22 minutes):

.. code-block:: text

   four_state_reset_kuusamo_lane PASS unknown_controls 0 of 12
   four_state_reset_kuusamo     PASS unknown_controls 0 of 9
   slvt_share_kuusamo_lane      PASS slvt_share 9.34% (5273 of 56459 cells, limit 35%)
   slvt_share_kuusamo           PASS slvt_share 6.21% (4103 of 66019 cells, limit 35%)
   hold_buffers_kuusamo_lane    PASS hold_buffer_area 3.58% (309.53 of 8638.84 um2, 4246 buffers, limit under 10%)
   hold_buffers_kuusamo         PASS hold_buffer_area 3.37% (374.49 of 11104.74 um2, 4849 buffers, limit under 10%)
   ring_hops                    PASS ring_hop_bits_with_logic 0 of 786 on 6 hops
   read_latency                 PASS read_cycles 4 (3 register stages and the write edge), limit 5 cycles, 6 lanes, worst bit of axi_rdata
   scan_shift_kuusamo_lane      PASS scan_chains_shifting 4 of 4 (11428 flops in all, longest 2857, 0 problems)
   scan_shift_kuusamo           PASS scan_chains_shifting 29 of 29 (82683 flops in all, longest 3473, 0 problems)
   flat_timing                  FAIL 2 of 4 runs: flat_timing SS func: boundary setup -18.0 ps, hold 2.9 ps, insertion 724.5 ps, skew 145.9 ps, whole design setup -21.0 ps, hold 2.9 ps, 9 problems; ...
   tap_spread                   PASS 2 runs: tap_spread SS 19.3 ps (limit 25 ps, 6 taps, insertion 336.0 to 399.3 ps);tap_spread FF 22.7 ps (limit 25 ps, 6 taps, insertion 209.3 to 259.2 ps)
   nested_markers               PASS 936 markers, all inside the lanes' SRAMs
   floorplan_lane_placed        PASS floorplan kuusamo_lane 3_6_place_repair_timing.odb: 19 passed, 0 failed, utilization 55.7%
   floorplan_lane_routed        FAIL tool exit status 2 (FAIL floorplan kuusamo_lane 6_final.odb: 18 passed, 1 failed, utilization 59.1%)
   floorplan_top_routed         PASS floorplan kuusamo .../signoff_eco/6_final.odb: 17 passed, 0 failed
   own checks: 2 failed

The two that fail are those that failed on R30 and have rows in
signoff/pending. Flat timing's FF runs now pass (hold +3.7 ps; R30:
-13.7 ps), and its SS runs fail on insertion and skew as before and on
setup:

.. code-block:: text

   VIOLATION setup top -> top           32 endpoints missed, worst    -21.0 ps at axi_araddr[6]
   VIOLATION setup lane 4 -> top        13 endpoints missed, worst    -18.0 ps at u_write_bus.g_column[0].east_beat[398]$_DFF_P_/D
   VIOLATION setup top -> lane 3         1 endpoints missed, worst     -5.7 ps at g_lane[3].u_lane/u_job_queue.arrival_job[69]$_DFF_P_/D
   VIOLATION setup lane 5 -> top         1 endpoints missed, worst     -4.6 ps at u_write_bus.g_column[0].held_beat[419]$_DFF_P_/D

Tap spread, ring hops, read latency and scan shift pass, so none of them
needs a row in signoff/pending on this layout.

Run R33: the second ECO of 322529a
----------------------------------

``make top-final TOP_THREADS=10 FLOW_THREADS=4 JOBS=4`` at commit 322529a
ran both rounds of the second ECO on R32's first ECO and sign-off's
extraction of it, in R32's build folder (17:23 to 18:25, beside the last
16 minutes of the own checks above). The first
round's window now reached 641.0 ps on the late side at SS, where R32's
stopped at 620.2 ps, and the leaves of the input registers that miss
setup took more delay:

.. code-block:: text

   Signoff ECO: before, corner slow: 2148 port registers 553.4 to 621.0 ps, mean 579.2 ps (every register 600.0 ps); 168 before and 0 after the window 559.0 to 641.0 ps
   Signoff ECO: leaf clkbuf_leaf_77_htree_root_branch of 1 port registers delayed by 32.7 ps in 2 buffers, for 41.2 ps wanted and 36.8 ps of room
   Signoff ECO: leaf clkbuf_leaf_80_htree_root_branch of 4 port registers delayed by 50.1 ps in 3 buffers, for 98.9 ps wanted and 50.6 ps of room
   Signoff ECO: leaf clkbuf_leaf_76_htree_root_branch of 1 port registers delayed by 33.2 ps in 2 buffers, for 82.4 ps wanted and 48.4 ps of room
   Signoff ECO: leaf clkbuf_leaf_79_htree_root_branch of 1 port registers delayed by 32.3 ps in 2 buffers, for 61.8 ps wanted and 35.7 ps of room
   Signoff ECO: 0 earlier delay buffers taken out, 3 leaves split for slew, 43 delay buffers
   Signoff ECO: after, corner slow: 2148 port registers 559.9 to 635.6 ps, mean 581.4 ps (every register 600.6 ps); 0 before and 0 after the window 559.6 to 641.6 ps
   ECO: 403 cells changed, 403 cells near them, 185 scan-enable nets near them, 0 pins of earlier tries, 978 nets to route again

On R32 the same leaves read 33.4 ps (leaf 80, which clocks
``beat_lane[2]``), 33.2 ps (leaf 76) and no delay (leaves 77 and 79, with
16.0 and 14.9 ps of room). The second round read the first round's
extraction:

.. code-block:: text

   ECO before: corner slow, setup WNS -37.6 ps, TNS -640.0 ps; hold WNS 15.6 ps
   Signoff ECO: before, corner slow: 2148 port registers 558.3 to 642.6 ps, mean 580.3 ps (every register 599.3 ps); 0 before and 1 after the window 558.3 to 640.3 ps
   Signoff ECO: eco_port_delay64089 taken out ahead of port register u_read_arbiter.beat_lane[5]$_SDFF_PN0_
   Signoff ECO: 2 sinks of eco_port_delay_clock64088 beyond 40 um moved to eco_clock_far_clock64445 at 340.9 192.0
   Signoff ECO: 1 earlier delay buffers taken out, 1 leaves split for slew, 2 delay buffers
   Signoff ECO: after, corner slow: 2148 port registers 558.3 to 639.9 ps, mean 580.3 ps (every register 599.3 ps); 0 before and 0 after the window 558.3 to 640.3 ps
   ECO: 81 cells changed, 81 cells near them, 42 scan-enable nets near them, 0 pins of earlier tries, 216 nets to route again

The first round's extraction put its latest port register 7.0 ps after
the round's estimate (642.6 against 635.6 ps). Both rounds' detailed
routing ended with no violation. The whole ``signoff run
signoff/kuusamo.toml -j 12`` on the second round read:

.. code-block:: text

   FAIL  clocks       15 of 16 items passed, 851 s
         fail port_skew/func/SS/clk: 0.050398 ns (at most 0.044444), u_read_return.edge_data[353]$_DFF_P_/CLK at 0.6497, mean 0.5993; 2 of 2147 port registers over
   OPEN  slack        40 of 42 items passed, 375 s
         fail setup/func/SS: -0.0192 ns (at least 0), g_lane[4].u_lane/wreq_valid to u_write_bus.g_column[0].east_beat[308]$_DFF_P_/D; 25 of 33185 endpoints miss, by 0.154 ns in all
         fail output_setup/func/SS: -0.003045 ns (at least 0), u_read_arbiter.u_port.read_pointer$_SDFFE_PN0P_/QN to axi_araddr[6]; 1 of 722 endpoints miss, by 0.003045 ns in all
   OPEN  electrical   11 of 13 items passed, 372 s
         fail slew/func/SS: 2 pins over; worst g_lane[0].u_lane/rret_data[243] 0.08374 ns (at most 0.08), place49354/A 0.3201 ns (at most 0.32)
   figures: ... cell_area_um2=11107 wire_length_um=2.146e+06 power_mw=252.76 period_ns=0.88889 setup_slack_ns=-0.0192 hold_slack_ns=0.006112 timed_endpoints=67818 ...
   SIGNOFF FAIL kuusamo (not signed off): 24 passed; failed: clocks; open: drc, slack, electrical, goals, record; not applicable: frozen, antenna, rebuilt, faults

(lines cut to the groups that differ from R32's). ``edge_data[353]`` is
one of the two sinks that the second round moved to the far-sink buffer
``eco_clock_far_clock64445``, below the delay buffer of a leaf that the
round then delayed by 16.7 ps more. The round's estimate put every port
register at 639.9 ps or before; the extraction put that one at 649.7 ps,
50.4 ps after the mean, where the port skew allows 44.4 ps. The failure
has the register and the figure of ``make signoff`` at d38a563, whose ECO
also counted from the mean over every register alone. Setup at SS moved from ``axi_rvalid`` to
lane 4's ``wreq_valid`` and rose from -36.5 to -19.2 ps, hold at FF read
+6.1 ps, and the drc rows read 930 and 6 markers as on R32. R33's own
checks did not run.

With the port registers' own mean as the late bound, R32 kept every port
register 19 ps clear of that error, and its sign-off passes clocks. A
bound that counts from the mean over every register needs a margin for
the error of the clock nets that a round estimates from placement (7.0
and at least 9.8 ps here), or a further round on the extraction to take
back what lands late; neither was tried, since the issue allowed one
layout. Commit eec00b6 reverted 322529a, so the head builds R32 again,
and R32's final files, sign-off report and own-check logs, saved before
R33 began, were copied back into the build folder unchanged.

What is open
------------

- Setup at SS on R32 (-36.5 ps, 30 endpoints) and one slew pin, under
  their pending rows, which now give R32's figures and the cause.
- Flat timing at SS and the routed lane's utilization, as before.
- A late bound with a margin for the ECO's estimates, which R33 suggests
  could take setup to about -19 ps; it needs another layout.
