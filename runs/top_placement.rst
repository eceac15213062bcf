Top placement
=============

R4 took the six-lane top through synthesis, floorplan, the M8 and M9 mesh,
global placement, timing repair and detailed placement with ``make
top-placed``, reading the lane as a hardened block through the abstract and
the three timing views written from run R3. The floorplan holds the two
rows of three lanes north and south of the 30.24 um spine, the west strip of
16.416 um and channels of 7.776 um, in a die of 543.89 x 272.43 um.

Repair stopped short of setup::

   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 153 hold buffers.
   wns max -342.22
   tns max -1068764.62

The worst path runs from the ``scan_en`` port to the lanes' ``scan_en`` pins
through six buffers of the spine. The flow's SDC leaves ``scan_en`` and
``test_mode`` free, so that hold in shift mode gets repaired, and so gives
them the functional input delay of 490 ps; sign-off holds them by case
analysis in each mode, where these paths do not exist. Next come ``rst_n``
into the reset synchronizer and the AHB request registers into the surface
table's response registers, which the crossing bound of one ``clk`` period
holds to 889 ps (-315 ps). The lane's timing views were written before the
lane had a clock tree, so their clock insertion includes the unbuffered
loads of the clock gates, up to about 1.7 ns at SS, and every path that
crosses the lane boundary is timed against that: the boundary figures are
not yet meaningful.

An earlier eight-lane placement by the same flow, on the first full RTL,
ended at -1,000.8 ps. Its worst groups were the read arbiter's lane-facing
registers to its lane-number queue (about 300 um of spine in one cycle), the
write bus (-555 ps), the splitter (-525 ps), the reset fan-out (-504 ps) and
``axi_rvalid`` into the read-return register (-368 ps). Those paths are in
the six-lane top too, shorter by one column.

The top therefore misses the goal of at least -44 ps at placement. The
fixes that follow from these paths are:

* give the flow's SDC the shift-mode relation for ``scan_en`` and
  ``test_mode`` into the lanes, as for the hclk registers, or time the
  functional mode with them held, and repair shift hold in a second pass;
* write the lane's views from its database after clock tree synthesis;
* register the read arbiter's lane requests in the spine next to each
  column and the reset fan-out in a tree of registers, and split the
  splitter's address arithmetic and the write bus's column merge over one
  more stage each, within the latencies that the plan fixes;
* bound the table's response path by the handshake, not by one ``clk``
  period, since its registers change only while the handshake is idle.

Not run: the top's clock tree, routing, extracted timing and the flat
timing across both levels.

R5: port pipelining
-------------------

The top's own paths in R4, with the scan and table paths left out, ended at
-151.4 ps: ``axi_bvalid`` to the lanes' write responses (-151 ps),
``axi_arready`` into the read queue (-130 ps), ``axi_rvalid`` into the
read-return steering (-122 ps), ``axi_rready`` (-76 ps) and the reset
fan-out (-17 ps). The RTL then got a B register at the port, one spare entry
behind the AR register, registered R handshakes for the lane-number FIFO,
an ``axi_rready`` predicted from the FIFO's first three entries, and a tree
of reset registers (commit a6e329e). Only the B response gains a cycle. The
bench passes at both levels, the top's mutants score 27 of 30 and 18 of 20,
and the mismatched figure moved from 100.14 to 100.33 cycles a tile.

Global placement with routability on diverged or blew up in every try,
with the old RTL too (GPL-0305, or the overflow stuck near 0.7 after the
placer reverted to its least congested iteration). The top's cells fill a
30 um spine and a 16 um strip, and the inflation that routability asks for
does not fit there. With it off (``GPL_ROUTABILITY_DRIVEN = 0``), repair
found no setup violation::

   wns max +5.5 ps (scan_en, test_mode and hclk to clk paths left out)
   axi_awready to u_write_arbiter.u_address_reserved.down_held  +5.5 ps
   repair_timing: 112 hold buffers

R6: lane chains retimed
-----------------------

With the top's own chains stitched (four of 2,634 flops on ``clk`` and one
of 176 on ``hclk``), the lanes' clock-tree views and the flow's SDC taking
the test controls to the shift period, the only misses left were the lane
chains between the west-edge ports and the far lanes: ``scan_out[15]``
-137.4 ps and ``g_lane[2].u_lane/scan_in[0]`` -91.5 ps, TNS -1,626 ps. The
plan has a retiming register each way in the west strip for these, which
the RTL had left out. With them (commit b9bac11), kept out of the top's own
chains and fed their D input on SI, the placed top meets setup::

   worst slack max +1.2 ps, tns 0.0
   u_write_arbiter.u_data_reserved.down_held  +1.2 ps
   u_read_arbiter.u_port_gate.u_icg/ENA      +8.2 ps
   axi_bready (output)                       +20.0 ps

Both levels now meet the placement goal of at least -44 ps at SS: the lane
at +27.7 ps (R3) and, with its scan chains, -1.0 ps at placement and
+0.3 ps after its clock tree (R7), and the top at +1.2 ps. The top's figure
rests on the lane's views after its clock tree, before routing.
