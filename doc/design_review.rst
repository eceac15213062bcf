Kuusamo-CE design review
========================

Before design work the plan was reviewed by reviewers who had no part in it,
working from the requirements and the plan alone. They worked concrete cases
through it and reported each fault with its failing case. A second review of
the changed specification found five more (rows 19 to 23), a third, of
the port stages and column registers that answer run R22's setup misses,
seven more (rows 24 to 30), and a fourth, of the lane's mismatched schedule,
in which the second pass starts at the metadata grant, six more (rows 31 to
36). Every finding stands below with its fix and the bench run or check that
covers it. Section references are to Kuusamo-CE interface, Kuusamo-CE plan
and Kuusamo-CE lane.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 34 18

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - A beat from column c passed c + 1 write stages, so a grant to lane 3
       and one to lane 0 three cycles later met in one stage, and a later
       grant could reach the port first. Lane 0's B response then went to
       lane 3, which released payload before its own metadata B.
     - serious
     - The grant to column c passes 3 - c extra registers, so every beat
       reaches the port a fixed time after its grant. The skid FIFO is sized
       to that time (plan, Top level).
     - stress, with the bench's check that no payload write precedes its
       metadata B
   * - 2
     - In a matched run of 256 tiles a second metadata line, arriving two
       cycles after the first, overwrote 14 entries that were still waiting
       for the staging macro.
     - serious
     - The re-tiler has its own line register and keeps no more line reads
       outstanding than free line registers.
     - burst
   * - 3
     - A matched copy of 3 tiles at destination columns 5 to 7 wrote the
       whole line of 16 entries, giving 13 tiles outside the rectangle stale
       codes. Two lanes whose runs shared a line overwrote each other.
     - serious
     - Full strobes only on lines that the run covers whole, and 4-byte
       strobes on every other entry (interface, Write order inside a
       descriptor).
     - matched_edges
   * - 4
     - The next fill started only after the first pass, and the second pass
       waited for the metadata B, so a mismatched tile took 519 + L cycles,
       619 at a memory latency of 100.
     - serious
     - The next tile's reads are issued during the first pass behind its
       read pointer. The figure is measured at a latency of 100 and counts
       the lead-in reads (plan, Mismatched copies).
     - workload, mismatched_cycles_per_tile at most 96 at six lanes in
       sign-off's goals check and 72 at eight (both missed)
   * - 5
     - With ``hresetn`` synchronized, the AHB block stayed in reset for two
       ``hclk`` edges after the fabric released it, and a write in the first
       cycle completed OKAY without effect.
     - serious
     - ``hresetn`` resets the ``hclk`` logic directly and is timed as an AHB
       input. Only its copy into ``clk`` is synchronized.
     - fabric_reset
   * - 6
     - A fabric reset cleared the surface-table request while the engine was
       sampling it, and an engine reset made a short acknowledge that the
       fabric side took for a completed read of a cleared register.
     - serious
     - A four-phase handshake whose payload and response registers no reset
       clears and which change only while it is idle. The fabric side clears
       its request only after the acknowledge, and table accesses during an
       engine reset end in ERROR (interface, Resets).
     - table_reset
   * - 7
     - Registers behind a clock gate enabled by their unit's idle logic saw
       no edge during reset and kept old state, so a stale valid could issue
       a write to a random address.
     - serious
     - The gate's enable is the functional enable or the local reset, and
       ``rst_n`` stays low for at least 8 cycles.
     - gate-level bench from random and all-ones starts, four_state_reset,
       engine_reset with lanes stalled on ``axi_wready``
   * - 8
     - With the top's registers on their own tree from the root, every lane
       boundary path parted at the root. At FF about 36 ps of hold was
       needed against about 50 ps of data path, and the hold buffers came to
       about 19% of the top's cell area.
     - serious
     - Spine registers facing a lane are clocked from that lane's column
       buffer and balanced to it within 10 ps at FF, and the lane budgets
       carry the unshared OCV (plan, Lane port budgets).
     - flat_timing at FF, hold_buffers
   * - 9
     - At 1.5 to 1.8 W/mm2 one feed point a bump gave 2.5 to 3.0% of static
       drop in the top alone, over its share of 2% at the time.
     - serious
     - Each bump is given as the M9 strap points under its 16 um pad, and the
       3% is shared as 0.5% in the lane and 2.5% in the top (plan, Power grid
       and IR drop).
     - ``signoff run`` ir at both levels
   * - 10
     - Two rows of three lanes of the eight-lane shape gave a 379 x 251 um
       die (1.51:1), and the H-tree was no longer binary.
     - serious
     - At six lanes the lane is 134.08 x 93.42 um with the 256x128 macros
       along its far edge, and each row branch splits three ways with the
       middle branch padded (plan, Six lanes).
     - trial synthesis record in runs/
   * - 11
     - ``ring_out_credit`` crosses the spine on the same clocks as the
       forward hop, so it needs the same hold delay.
     - minor
     - The lane's hold delay covers every ring input of both directions.
     - flat_timing at FF
   * - 12
     - A descriptor accepted just after reset could reach a lane still in
       reset.
     - minor
     - ``desc_ready`` stays low until the last lane has left reset.
     - engine_reset
   * - 13
     - AW and W issued as a pair were sent twice when only one of them was
       ready.
     - minor
     - The AW and W handshakes are tracked apart.
     - stress
   * - 14
     - At six lanes a fixed scan width left chains without ports.
     - minor
     - The scan ports are 4 x ``LANES`` + 5 wide.
     - scan_shift
   * - 15
     - A copy to an uncompressed destination would wait for a metadata B
       response that never comes.
     - minor
     - A destination without metadata releases its payload as soon as it is
       ready.
     - basic
   * - 16
     - A ring FIFO of 4 entries capped the link at 0.8 half-sectors a cycle
       against a credit loop of 5 cycles.
     - minor
     - The FIFO has 8 entries and moves two a cycle into slot B.
     - workload
   * - 17
     - At eight lanes a raw destination fills the write port, so the lane
       bound alone overstated the mismatched throughput.
     - minor
     - The throughput is stated as the slowest of the lane and port bounds
       (plan, Throughput).
     - workload
   * - 18
     - The top's registers and FIFOs come to about 15,000 cells synthesized,
       above the estimate of 14,000.
     - minor
     - None needed now. The trial netlist settles the figure within the
       top's limit of 28,000 cells, and the skid FIFO stands at the west end
       of the spine.
     - trial synthesis record in runs/
   * - 19
     - A queued descriptor could read a surface that the previous one was
       still writing.
     - serious
     - Descriptors run one at a time. The next one issues its first read
       only after the last write response of the previous one (interface,
       Descriptors).
     - queue
   * - 20
     - A shifted copy starting at source column 0 read source tile -1.
     - serious
     - Source columns outside the surface are zero pixels, and no read is
       issued for them (interface, Descriptors).
     - queue
   * - 21
     - A surface entry could change under an accepted descriptor, and a
       40-bit base written in two halves could be used half old and half new.
     - serious
     - A write to an entry named by an accepted, unfinished descriptor is
       refused with ERROR (interface, Surface table).
     - queue
   * - 22
     - A metadata write that failed still released its tile's payload.
     - serious
     - Payload is released only after an OKAY response. An error discards the
       tile's payload and the job still finishes (interface, Errors).
     - errors
   * - 23
     - The mid-spine return register and the north-south write stages face
       several lanes and cannot take the clock of every lane they face.
     - serious
     - ``rret_*`` and the write-beat pins are budgeted for clocks that part
       at the root, like the ring (plan, Lane port budgets).
     - flat_timing at FF
   * - 24
     - With AW running ahead of W, the skid FIFO could count a slot free once
       its address had left, and a later beat would overwrite the data still
       waiting for ``axi_wready``.
     - serious
     - The FIFO has an address and a data read pointer, the arbiter a
       reservation count for each part, and a grant waits until both counts
       are below the depth (plan, Top level).
     - stress, whose AW and W stalls are drawn apart
   * - 25
     - A gated ``rret_valid`` would stay high until the column's next beat,
       so a lane took one beat again for many cycles, and it would be unknown
       after reset.
     - minor
     - Each lane's ``rret_valid`` is an ungated flop with a reset in its
       column, loaded in every cycle from the registered lane select. Only
       ``rret_data`` and ``rret_error`` are behind the gate.
     - basic, four_state_reset
   * - 26
     - For an R beat in the cycle after its AR, which takes its lane from the
       AR handshake register, the lane later pushed into the FIFO could stay
       at its head and steer every later beat to the wrong lane.
     - minor
     - Every AR's lane is pushed from the handshake register, and the beat
       pops it in the next cycle like any other, so the two cancel. An
       entry pushed in cycle t can be the head in t + 1 (plan, Top level).
     - none yet: the testbench's memory answers every read 100 cycles after
       its request
   * - 27
     - Up to seven taken requests stand between ``rreq_ready`` and the FIFO
       of 128 lane numbers, so 135 reads could be outstanding.
     - minor
     - Reads are counted from the decision to take them to the R handshake,
       and none is taken while 128 are counted. The interface states the
       bound of 128 reads and 128 writes outstanding.
     - stress; its runs keep at most 100 reads in flight, so the bound is
       not reached
   * - 28
     - ``job_ready`` of the lane whose clock parts from the column job
       register's at the root had no budget, and could miss hold at FF by up
       to 28 ps. "Column register" named both these shared registers and a
       lane's own spine registers.
     - minor
     - Its top max is 285 ps and its top min 28 ps (plan, Lane port budgets),
       and a lane's own spine registers are named as registers on its column
       buffer.
     - flat_timing at FF
   * - 29
     - The hold-buffer estimate left out the hop from column 0's new write
       stage into the skid FIFO and column 0's short legs from the R register
       and the job register, and it was compared with a condition, not with a
       measured cell area.
     - minor
     - Counted: 703 um2 at six lanes. Against run R22's cells that comes to
       9.8% of the limit's 10%, so the return registers of columns 1 and up
       are clocked 40 ps after the lanes' mean arrival (plan, Hold buffers).
     - hold_buffers, flat_timing at FF
   * - 30
     - Clocking the column return registers 40 ps late was not worked through
       for the new structure: the leg to the lane pins loses 40 ps of its
       budget, and column 0's leg from the R register is too short to take
       40 ps more hold.
     - minor
     - The leg to the pins keeps a top max of 230 ps, and the late clock is
       taken only for columns 1 and up, whose legs from the R register run
       180 um and more.
     - flat_timing at SS and FF
   * - 31
     - An uncompressed source into a compressed destination at six lanes.
       The fill comes at about 0.6 rows a cycle (one read every three
       cycles, 32 outstanding reads over a read loop of about 106 cycles),
       so about 58 of its 128 rows land in the second pass and a tile takes
       about 575 cycles. With the start and end of a descriptor that is
       above 96 cycles a tile, while the plan gave about 520 and a fit within
       576.
     - serious
     - None in the RTL. The plan and the lane guide give the tile time as
       about R + 390 and 2R + 320, and state that the goal is missed: the
       workload's copy, whose source tiles hold 96 stored rows, takes
       105.20 cycles a tile, and only sources of fewer stored rows meet the
       goal over 64 tiles (plan, Mismatched copies and Mismatched
       throughput). signoff/pending lists the miss. Reads every other cycle
       with about 56 outstanding would bring a raw tile to about 522, but
       need a change at the read port, which is not made.
     - workload, mismatched_cycles_per_tile at most 96 in sign-off's goals
       check (missed)
   * - 32
     - A raw destination on lane 0 or 5 (column 0) at six lanes. The grant
       comes four cycles after the pulse, each packer entry is busy for seven
       cycles, and three entries pass six rows in seven cycles.
     - serious
     - None in the RTL. A fourth entry covers column 0 but adds about 550
       flops, about 250 um2 of cells and 1.3 points of the lane's 56%. The
       lane guide gives the grant delay of each column and the rate of
       column 0 (lane, Write beats and responses).
     - workload, where lanes 0 and 5 have the four-cycle grant
   * - 33
     - The last job of a descriptor on its lane gets an error on its
       metadata beat. The guide did not say when such a job notes its beats,
       nor when ``sts_job_done`` rises if the count was reached before the
       note, so ``desc_done`` could seem never to come.
     - serious
     - The lane compares the answered count with the note in every cycle.
       The guide states that the job notes its beats when it ends, after its
       second pass, and that ``sts_job_done`` rises in the second cycle after
       the note when the count has reached it before (lane, Write beats and
       responses).
     - errors, where the tile whose metadata write fails is its lane's only
       job of the descriptor
   * - 34
     - With ``o`` above 0 the ring bounds the tile time as well, and the
       cycle budget gave only the buffer bound. At ``o`` = 8 a first pass ends
       about 190 cycles after the next lane's start, which bounds a tile at
       about 540 cycles.
     - minor
     - The lane guide derives the part ``X`` of the first pass that follows
       the sender's ninth foreign half and the bound
       ``LANES * (X + post) / (LANES - 1)``, about 480 cycles for the
       workload's copy at ``o`` = 4, below the 530 cycles a tile and lane
       that its tiles take in steady state. The goal is missed on that copy
       by the start and end of the descriptor and the lead-in jobs (lane,
       Cycle budget).
     - workload
   * - 35
     - An engine reset in the middle of a tile's payload leaves its entry's
       new codes over old or partly new payload, and the interface did not
       say what the destination then holds.
     - minor
     - The destination tiles of the interrupted descriptor are undefined,
       and the writes issued before the reset keep the write order
       (interface, Resets).
     - engine_reset, with the scoreboard's order check on every write issued
       before the reset
   * - 36
     - The lane ports said that a lane pulses for every beat it holds ready,
       while the packer now holds complete beats without a pulse, and gave
       no rule between a tile's metadata response and its payload pulses.
     - minor
     - A lane pulses for each beat that it offers, and no
       ``wreq_request_data`` of a tile with metadata comes before the fourth
       cycle after the ``wrsp_valid`` of its metadata beat, nor after an
       error (interface, Write beats and responses).
     - every run, with the scoreboard's order check at the AXI port; the lane
       pins are not checked alone
