Trial synthesis and the lane count
==================================

The first full-size synthesis of both levels (``make lane-synth`` and
``make top-synth``, run R1 in the table of runs), with the flow's synthesis
settings (ABC with the delay script, LVT, RVT and SLVT cells, DFFHQx4 kept
out), gave these counts. The top's count excludes the lane instances.

=============================== ============ ============ ========== ===============
level                           planned      synthesized  flip-flops cell area (um2)
=============================== ============ ============ ========== ===============
lane (first full RTL)           24,000       53,666       11,396     7,444
lane (RTL of 5887b86, gated)    24,000       49,500       11,427     7,037
top at LANES = 8                14,000       35,772       11,966     \-
top at LANES = 6                14,000       32,547       10,678     \-
=============================== ============ ============ ========== ===============

The first row is the lane as taken by run R2, before the datapath's clock
gating, and the top at LANES = 8 is from the same RTL, before commit ad1900c
set the parameter to 6. The other two rows are from commit 5887b86.

Both levels are about twice their estimates, and neither was padded or cut
to change that. Most of the lane is registers that the plan names: the
512-bit input register and line registers, three write beats of 610 bits in
the packer, the eight-entry ring receiver, the decompressor's and
crossbar's sector stages, and the recompressor's 16 x 4 minimum and maximum
table with its packing stage (about 15,600 cells alone before clock
gating). Loading the datapath's wide registers through clock gates instead
of hold multiplexers took about 4,000 cells off the lane (second row). The
top's write path alone is about 12,500 cells (a 610-bit skid FIFO of
LANES / 2 + 4 entries, the column stages and the W register).

The lane count is the one whose placed total comes nearest the planned
206,000 cells:

=========== ======================================= ==========
LANES       synthesized total                       from plan
=========== ======================================= ==========
8           8 x 49,500 + 35,772 = 431,772           +225,772
6           6 x 49,500 + 32,547 = 329,547           +123,547
=========== ======================================= ==========

``LANES`` is therefore 6, and the design holds 18 SRAMs. The outline is
derived again from the placed lane in lane_placement.rst.

The locked throughput goal of at most 72 cycles a mismatched tile rests on
eight lanes. At six lanes the plan's own lane bound is 520 / 6 = 86.7
cycles a tile, and the bench measured 100.14 (workload run at commit
5887b86). The requirements let the mismatched throughput scale with the lane
count, so this goal misstates them for six lanes. It stands in
signoff/pending with that reason.
