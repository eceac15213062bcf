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
