Kuusamo-CE verification
=======================

Both levels are verified by one self-checking testbench of the top,
tb/kuusamo_tb.sv, in 12 runs. Their copies, memory contents and expected
results are the cases that model/make_cases.py writes from the reference
model into tests/cases. The lane is tested where it stands, as every
``g_lane[k].u_lane`` of the top. Sign-off runs the bench, line and branch
coverage and its mutants at each level (``make function``).

=================== ================================== ======================================
figure              ``kuusamo`` (commit ec70244)       ``kuusamo_lane`` (R22)
=================== ================================== ======================================
bench               12 of 12 runs pass, 12.6 s         12 of 12 runs pass, 10.1 s
coverage            99.75% lines, 99.71% branches      100% lines, 100% branches
mutants caught      27 of 30, 18 of 20 in control      27 of 30, 19 of 20 in control
=================== ================================== ======================================

Mutant survivors
----------------

At commit 8266dd2, with the top's port stages and column registers and the lane's
second pass at the metadata grant, the top's draw caught 26 of 30 and 18 of 20
(survivors 8, 9, 16, 21, 97 and 108) and the lane's 28 of 30 and 19 of 20
(survivors 5, 23 and 105). Survivor 16 is new: ``state == ENTRY`` stuck at 0 in
the lane control's ``second_pass`` (rtl/kuusamo_lane_control.sv, line 233), drawn
in lane 4. It has neither a test that catches it nor reasoning below yet, and
stays open.

The survivors at both levels are taken as equivalent by the reasoning
below, not by proof: the mutants check proved none of them equal. The top's
are those of commit ec70244 (R22's sign-off and commit de3ff4c had the same
ones but 21, with 96 for 97), the lane's those of R22's sign-off. For top
survivors 8, 9 and 96 of commit de3ff4c, a monitor of the invariant in a scratch copy of the RTL ran through all 12
bench runs without a violation, which supports the reasoning and proves
nothing. The read-spacing check covers only the payload reads of mismatched
copies, since the interface does not say which lane takes a matched run or a
metadata read.

======= ========================================= ==============================================================
level   survivor                                  why it changes no output
======= ========================================= ==============================================================
top     8, ``token_pop`` without                  a token reaches the head of the ring FIFO only after its
        ``enable & ~token_received``              tile's foreign halves (8 x o, at least 32) have left it, which
                                                  they do only while the job is in its first pass with its
                                                  token not yet taken, and the pass cannot end before the token
                                                  is taken
top     9, ``code_tile[4]`` at 0 in               each metadata line is requested once the line before it is
        ``code_tile < staged``                    staged, ahead of the beats of that line's tiles; read data
                                                  returns in request order, and the fill runs at most three
                                                  tiles ahead of the data it has, so it never reaches a tile
                                                  whose line, 16 tiles on, is not staged
top     21, the column job gate's ``!rst_n``      the gate then opens in every cycle outside reset, so the
        inverted                                  column job register follows the splitter's job register; that
                                                  register changes only when a job is issued, which waits until
                                                  every offer has been taken, so no lane takes a job from a
                                                  value that the extra loads wrote
top     97, no reset of ``block_code``            every pass that reads the codes belongs to an own job whose
                                                  first cycle clears them
top     108, ``g_entry[2].new_here`` on every     it only writes the tag and address of the top entry while that
        allocation                                entry holds no row, and an entry's tag is written again when
                                                  it takes one
lane    5, 23, 31, the ring receiver's            both set ``queue_count`` to 0, and the queue is read only below
        ``queue`` at reset and at ``start``       ``queue_count``
lane    105, bit 3 of ``halves_left - 1``         ``halves_left`` is only compared with 0, and from every
        inverted                                  multiple of 16 the changed count still takes as many steps to
                                                  reach it
======= ========================================= ==============================================================
