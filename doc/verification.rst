Kuusamo-CE verification
=======================

Both levels are verified by one self-checking testbench of the top,
tb/kuusamo_tb.sv, in 12 runs. Their copies, memory contents and expected
results are the cases that model/make_cases.py writes from the reference
model into tests/cases. The lane is tested where it stands, as every
``g_lane[k].u_lane`` of the top. Sign-off runs the bench, line and branch
coverage and its mutants at each level (``make function``).

=================== ================================== ======================================
figure              ``kuusamo`` (commit f9b99e3)       ``kuusamo_lane`` (commit f9b99e3)
=================== ================================== ======================================
bench               12 of 12 runs pass, 19.3 s         12 of 12 runs pass, 13.7 s
coverage            99.75% lines, 99.71% branches      100% lines, 100% branches
mutants caught      27 of 30, 18 of 20 in control      28 of 30, 19 of 20 in control
=================== ================================== ======================================

The figures are ``make function`` at that commit. Its mutants check drew
the survivors below again: 8, 9, 21, 97 and 108 at the top, 5, 23 and 105
at the lane.

Mutant survivors
----------------

At commit c664d54 the top's draw caught 26 of 30 and 18 of 20, with
survivors 8, 9, 16, 21, 97 and 108. The lane's draw at commit 8266dd2 left
5, 23 and 105. Survivor 16 is now caught by the protocol run, and the
mutants check at commit 03d4247 caught 27 of 30 and 18 of 20, with
survivors 8, 9, 21, 97 and 108. Those five change no output, by the
reasoning in the tables below. The mutants check proved none of them equal,
because its proof does not finish on the top within its time. Coverage and
gate-level simulation were not run at 03d4247.

To repeat a survivor by hand, copy the RTL to a scratch folder outside the
repository, apply the change there and run the bench on the copy. Where the
draw names one lane (``g_lane[4]``), give that lane its own copy of the
changed module, so that the other five lanes stay clean.

Survivor 16
~~~~~~~~~~~

The mutant holds ``second_pass`` low while the lane control is in
``ENTRY``, between the metadata grant and its response
(rtl/kuusamo_lane_control.sv, line 233). The reader starts at the grant, but
no row reaches the recompressor until the response has come, so the packer
holds no complete beat at the OKAY. Kuusamo-CE lane, Mismatched tiles,
requires the held beats to be offered one a cycle after the OKAY.

The protocol run therefore copies one tile of its read order copy once more
on every lane, with the response to the tile's metadata beat held for 200
cycles, and checks that the first three payload addresses of the tile reach
the AXI port in consecutive cycles. No other lane writes and ``awready``
never stalls in that part of the run, so the port shows the lane's own
spacing. The check was run at commit 03d4247 on the clean RTL and on a
scratch copy with the mutation in lane 4 alone.

=========== ==================================================== ============
RTL         payload addresses after the OKAY, in cycles          bench runs
=========== ==================================================== ============
clean       15, 16 and 17 on each of the six lanes               12 of 12 pass
mutant 16   21, 25 and 32 on lane 4, 15, 16 and 17 on the others 11 of 12 pass
=========== ==================================================== ============

On the mutant the protocol run fails with this line::

    BENCH FAIL: protocol: held metadata 4: the three held payload beats were offered at cycles 30959, 30963 and 30970, not in consecutive cycles (cycle 31317)

The other survivors
~~~~~~~~~~~~~~~~~~~

======= ========================================= ==============================================================
level   survivor                                  why it changes no output
======= ========================================= ==============================================================
top     8, ``token_pop`` without                  a token reaches the head of the ring FIFO only after every
        ``enable & ~token_received``              foreign half ahead of it has been written, which happens only
                                                  while the receiving job is in its first pass, after its first
                                                  cycle, with its token not yet taken. The job cannot leave the
                                                  first pass before it takes the token, so both terms still hold
                                                  whenever a token is at the head
top     9, ``code_tile[4]`` at 0 in               the fill reaches tile ``t - 16`` only once that entry is
        ``code_tile < staged``                    staged. The line that holds tile ``t`` is requested at most 15
                                                  cycles later, when the line before it has drained. Reads return
                                                  in request order and the read table holds 32, so about 40 reads
                                                  go out before tile ``t`` is staged, while the 16 tiles in
                                                  between need at least 256
top     21, the column job gate's ``!rst_n``      the gate then opens in every cycle outside reset, and the column
        inverted                                  register follows the splitter's job register. That register
                                                  loads only when no offer is open, so both hold the same job while
                                                  either lane's ``job_valid`` is high, and a lane takes
                                                  ``job_data`` only with ``job_valid``
top     97, no reset of ``block_code``            the codes are read only after the first pass of an own job,
                                                  whose first cycle clears them, so they are never read between a
                                                  reset and the next clear
top     108, ``g_entry[2].new_here`` on every     the extra writes reach the top skid entry only while it holds no
        allocation                                row. An entry takes a row only by its own allocation or by a pop
                                                  from an entry that holds one, so every entry that holds a row
                                                  keeps the same tag and address. The consumers read
                                                  ``row_block``, ``row_index``, ``row_code`` and ``row_last`` only
                                                  with ``row_valid``
lane    5, 23, 31, the ring receiver's            both set ``queue_count`` to 0, and the queue is read only below
        ``queue`` at reset and at ``start``       ``queue_count``
lane    105, bit 3 of ``halves_left - 1``         ``halves_left`` is only compared with 0, and from every
        inverted                                  multiple of 16 the changed count still takes as many steps to
                                                  reach it
======= ========================================= ==============================================================

For the five top survivors, a monitor of the invariant below was added in
every lane of a scratch copy of the RTL of commit 03d4247, whose RTL is that
of c664d54. No monitor fired in any of the 12 runs, and each one fired once
its invariant was turned false. This supports the reasoning and proves
nothing.

========= ==========================================================================
survivor  invariant monitored
========= ==========================================================================
8         a token at the head (``count`` above 0 and ``head_token``) comes with
          ``enable`` high and ``token_received`` low
9         ``code_read`` with ``code_tile[4]`` at 0 equals ``code_read``
21        a copy of the column register that loads in every cycle outside reset
          equals the real one while an offer of the column is open
97        ``entry_start``, or a row offered in the second pass, comes only after a
          clear since the last reset
108       a copy of the skid tags and addresses, written as the mutant writes them,
          equals the real one on every entry below ``held``, and ``row_valid``
          comes only with ``held`` above 0
========= ==========================================================================
