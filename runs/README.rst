Runs
====

Each row is one run that decided something. The record named in the last
column gives the tool's own lines, the cause and what followed. Slack is at
the SS corner with parasitics estimated from placement, unless the record
says otherwise. Areas are standard cells and macros. The state of both
levels after the last run is in Status.

===== ================ ======== ============== ========= ========= ========== ========== ======== ===== ============= ===============================
run   level            commit   stage reached  WNS (ps)  TNS (ps)  hold (ps)  overflow   DRC      util  area (um2)    record
===== ================ ======== ============== ========= ========= ========== ========== ======== ===== ============= ===============================
R1    both, synthesis  5887b86  synthesis      \-        \-        \-         \-         \-       \-    \-            trial_synthesis.rst
R2    lane, 8-lane     (a)      placement      +5.0      0.0       +23.9      not run    not run  56.0  11,556        lane_placement.rst
      outline
R3    lane, 6-lane     5887b86  placement      +27.7     0.0       +23.7      not run    not run  54.3  11,173        lane_placement.rst
      outline
R4    top, 6 lanes     3866077  placement      -342.2    -1068765  met        not run    not run  \-    \-            top_placement.rst
R5    top, 6 lanes     a6e329e  placement      +5.5      0.0       met        not run    not run  \-    \-            top_placement.rst
R6    top, 6 lanes     b9bac11  placement      +1.2      0.0       met        not run    not run  \-    \-            top_placement.rst
R7    lane, 6-lane     27dce12  global route   +1.9      0.0       +21.2      0          (b)      54.2  \-            first_pass.rst
      outline
R8    top, 6 lanes     456963d  global route   -352.3    -31991    -299.3     410,852    not run  \-    \-            first_pass.rst
R9    lane, wider      c864598  routed, GDS    -78.2     -2617     +4.0 (FF)  0          0 (c)    54.2  11,172        first_pass.rst
      outline
R10   top, 54 um       22721ad  routed, GDS    -353.1    -276800   -220.6     2,581      18,428   \-    \-            first_pass.rst
      spine                     (2 passes)                                               (d)
R11   lane, fanout     71200ea  routed, GDS    -9.5      -9.5      +5.1 (FF)  0          0 (c)    54.5  11,237        second_pass.rst
      cap, margins
R12   top, whole       47dfab6  routed, GDS    -60.1     \-        +7.6       3,776      6,154    \-    \-            second_pass.rst
      rails, new tree           (6 passes)                                               (e)
R13   top, 79.92 um    d077b7b  global route   -62.8     -29973    met        0          171      \-    \-            third_pass.rst
      spine                     (17 passes)                                              (f)
R14   top, west        ea63e18  routed, GDS    -57.3     -12880    -9.6 (FF)  0          0        \-    \-            third_pass.rst
      branch balanced                                                                    (g)
R11E  lane ECO, one    d2f56be  routed, GDS    +10.5     0.0       +6.1 (FF)  0          0        57.9  11,939        third_pass.rst
      SLVT swap                                                                          (g)
R15   top, lane's      aaf7af2  stopped in     -17.7     \-        +6.9       0          309      \-    \-            fourth_pass.rst
      views after its           routing                                                  (h)
      tree                      (12 passes)
R16   lane, rebuilt    aaf7af2, routed, GDS,   +10.5     0.0       +5.1 (FF)  0          0        57.9  11,939        fourth_pass.rst
      from a clean     0e7109f  ECO                                                      (i)
      checkout
R17   top, a delay     c9c9320  global route   +0.1      \-        -8.3       432        not run  \-    \-            fourth_pass.rst
      cell on each                                                                       (h)
      input
R18   top, routed      02dea2c, routed, GDS    -79.5     \-        -15.4 (FF) 0          568      \-    \-            fifth_pass.rst
      lane's views,    (j)      (11 passes,                                              (j)
      routing capped            capped)
R19   lane, rebuilt    5b8b5eb  routed, GDS,   +10.5     0.0       +5.1 (FF)  0          0        57.9  11,939        sixth_pass.rst
      on a new                  ECO                                                      (k)
      machine
R20   top, beside the  5b8b5eb  routed, GDS    -96.1     -4370     -22.7 (FF) 0          570      \-    \-            sixth_pass.rst
      lane, lead on             (11 passes,                                              (k)
      input leaves              capped)
R21   top, west pins   92ff803, routed, GDS,   -112.0    -7500     -18.8 (FF) 0          0        \-    \-            sixth_pass.rst
      over 180 um      9455fe8  ECO                                                      (k)
R22   both, make       7c54452  routed, GDS,   -80.5     -2197     -4.1 (FF)  0          0        \-    \-            seventh_pass.rst
      signoff from a            ECO, sign-off                                            (l)
      clean checkout
R22E  top, ECO with    7aa0de5  routed, GDS,   -85.3     -2281     -9.5 (FF)  0          0        \-    \-            seventh_pass.rst
      sorted swaps              ECO                                                      (l)
R23L  lane, frozen     d74f754  routed, GDS,   +1.1      0.0       +1.1       0          0        56.0  11,236        eighth_pass.rst
      outline                   sign-off                                                 (m)
R23   top, frozen      02f2eb2  routed, ECO    -73.5     -417.8    -37.7 (FF) 0          9        \-    \-            eighth_pass.rst
      outline, port                                                                      (m)
      stages, H-tree
R24L  lane,            c664d54  routed, GDS,   +5.6      0.0       +6.8 (FF)  0          0        56.0  11,175        ninth_pass.rst
      throughput RTL            ECO, release                                             (n)
                                sign-off
R24   top, column      65f248b  routed, GDS    -98.8     -3779.6   -11.6 (FF) 69         0        \-    \-            ninth_pass.rst
      stages, BUFx2                                                                      (n)
      clock port
R25L  lane, make       cc63125  routed, GDS,   +5.6      0.0       +6.8 (FF)  0          0        56.0  11,175        tenth_pass.rst
      signoff on a              ECO, release                                             (o)
      new machine               sign-off
R25   top, taps        cc63125  routed, GDS    -71.0     -4571.0   -48.1 (FF) 146        0        \-    \-            tenth_pass.rst
      balanced, port                                                                     (o)
      leaves capped
R26E  top, ECO of R25  567112b  routed, GDS,   -156.4    -870.6    -21.6 (FF) \-         0        \-    \-            eleventh_pass.rst
      in increments             ECO                                                      (p)
R27L  lane, make       3404bd1, routed, GDS,   +5.6      0.0       +6.8 (FF)  0          0        56.0  11,175        eleventh_pass.rst
      signoff          1b29a2d  ECO, sign-off                                            (p)
R27   top, make        3404bd1  stopped in     \-        \-        -27.6      not read   not run  \-    \-            eleventh_pass.rst
      signoff, taps             global route                                             (p)
      balanced first
R28L  lane, new        8865979, routed, GDS,   +5.6      0.0       +6.8 (FF)  0          0        59.1  11,799        twelfth_pass.rst
      machine, clean   f9b99e3  ECO, sign-off                                            (q)
      clone
R28   top, event       f24ffc1, routed, GDS,   -98.5     -739      -8.3 (FF)  45         0        67.6  \-            twelfth_pass.rst
      RTL mended,      f9b99e3  ECO, sign-off                                            (q)
      first ECO try
R29   top, second ECO  dc0ad97  routed, GDS,   -51.0     -422      -12.6 (FF) \-         0        67.6  \-            thirteenth_pass.rst
      on sign-off's             2nd ECO,                                                 (r)
      extraction                sign-off
R29B  top, second      589611b  routed, GDS,   -15.6     \-        met        \-         0        \-    \-            thirteenth_pass.rst
      ECO, placement            2nd ECO                                                  (r)
      estimates
R30   top, far sinks   7ae89ac  routed, GDS,   -35.6     -192      -13.7 (FF) \-         0        67.6  \-            thirteenth_pass.rst
      by quadrant,              2nd ECO,                                                 (r)
      repeaters                 sign-off
      halfway
R31L  lane, new        3814cbd  routed, GDS,   +5.6      0.0       +6.8 (FF)  0          0        59.1  11,799        fourteenth_pass.rst
      machine, empty            ECO, sign-off                                            (s)
      build folder
R32L  lane, new        d38a563  routed, GDS,   +5.6      0.0       +6.8 (FF)  0          0        59.1  11,799        fifteenth_pass.rst
      machine again             ECO, sign-off                                            (t)
R32   top, second ECO  81d47e8  routed, GDS,   -36.5     -385      +8.0 (FF)  \-         0        67.6  \-            fifteenth_pass.rst
      bounded by the            2nd ECO,                                                 (t)
      port skew                 sign-off
R33   top, late bound  322529a  routed, GDS,   -19.2     -154      +6.1 (FF)  \-         0        67.6  \-            sixteenth_pass.rst
      from every                2nd ECO,                                                 (u)
      register's mean           sign-off
===== ================ ======== ============== ========= ========= ========== ========== ======== ===== ============= ===============================

(u) R33 is R32's first ECO through the second ECO of commit 322529a,
whose late bound counts from the mean over every register alone; its
figures are its whole ``signoff run`` (SIGNOFF FAIL on clocks: port skew
50.4 ps at SS against 44.4 ps; TNS sign-off's sum over its 25 endpoints at
SS). Commit eec00b6 reverted 322529a, so the head builds R32. runs,
Sixteenth pass also has R32's own checks.

(t) R32L is R31L again on a new machine (SIGNOFF PASS, 29 checks, with
R31L's figures). R32 is the top of the same build through the second ECO
of commit 81d47e8; its figures are its whole ``signoff run`` (SIGNOFF
OPEN, 25 checks passed, clocks among them with port skew 40.8 ps at SS;
TNS sign-off's sum over its 30 endpoints at SS).

(s) R31L is ``make signoff``'s lane on a new machine with an empty build
folder, at the threads of R28; its figures are its ``signoff run``
(SIGNOFF PASS, 29 checks), equal to R28L's in every figure that R28L's
record gives.

(r) R29 is R28's layout through the second ECO, in R28's build folder; its
figures are its whole ``signoff run`` (SIGNOFF OPEN, 24 checks passed, TNS
sign-off's sum over its 23 endpoints at SS) and its utilization
sign-off's. R29B's figures are a sign-off run stopped after its timing
checks, whose parasitics check failed on 407 nets without whole wires, so
they do not stand; it was not landed. R30 is R29's inputs through the
second ECO of commit 7ae89ac; its figures are its whole ``signoff run``,
which failed only on the pending row of clocks, whose items passed, and a
``signoff run --only lock,clocks`` once the row was taken out.

(q) R28 is ``make signoff``'s stages by hand in a clean clone on a new
machine (runs, Twelfth pass, for the commits of each stage). R28L's figures
are its ``signoff run`` (SIGNOFF PASS, 29 checks), equal to R25L's but for
power, and its utilization and area are sign-off's of the routed lane,
cells and macros (R25L's repair after placement gave 56.0% and 11,175). R28's are its sign-off after the ECO, which ran as partial runs
(TNS is sign-off's sum over the 35 endpoints that miss at SS), its
utilization sign-off's, and its overflow global routing's.

(p) R26E's figures are sign-off's corners read by OpenSTA on its final
report's extraction (SS setup, FF hold), with its DRC the router's. R27 is
``make signoff`` in a clean clone of 3404bd1, whose checkout took the ECO
scripts of 1b29a2d before the lane's ECO; R27L's figures are its ``signoff
run`` (SIGNOFF PASS, 29 checks), equal to R25L's, and R27's hold is its
global route's before the stage stopped on EST-0104.

(o) R25 is ``make signoff`` in a clean clone; its flow files are those of
commit cc63125 (runs, Tenth pass, How the run went). R25L's figures are
its ``signoff run`` and ``signoff run --release`` (SIGNOFF PASS, 29 checks
each), equal to R24L's. R25's figures are the routed top before its ECO,
from the flow's final report and a sign-off stopped in drc; its overflow
is global routing's, and its DRC column the router's after its last pass.
Its ECO's four detailed routing tries stopped on pins without an access
point, which ended ``make signoff``.

(n) R24L is ``make lane-abstract`` from a clean clone of commit c664d54; its
figures are ``signoff run --release`` at commit e52a892, whose lane inputs
are the same (SIGNOFF PASS, 29 checks). Its utilization and area are the
repair after placement's; sign-off reads 59.1% routed, cells and macros over
the core. R24's figures are the routed top before its ECO, from the flow's
final report; its overflow is global routing's, one a gcell, and its DRC
column the router's after its tenth pass.

(m) R23L's slack and hold are its sign-off's; its utilization and area are
the repair after placement's. R23's figures are the routed top before its
ECO, as the ECO read them, and its DRC column is the router's count after
its tenth pass; its ECO was stopped in its incremental global route after
81 minutes, and no sign-off of R23's top ran (runs, Eighth pass).

(l) R22's figures are the top's sign-off after its ECO (TNS is sign-off's
sum over 92 endpoints, as it rounds it); its lane equals R19. R22E is the
ECO of commit 7aa0de5 on a copy of R21's routed top, which equals R22's;
its figures are from a sign-off stopped in drc. Commit ffa7c54 took the
flow back to R22's ECO.

(k) R19's figures are its ECO's report, equal to R16's. R20's slack, TNS
and hold are its ECO's report on the extracted layout before any repair,
since its ECO was stopped; its DRC column is the router's count after its
last pass. R21's slack, TNS (sign-off's sum over 292 endpoints, as it
rounds it) and hold are from its sign-off on the routed layout before its
ECO, whose router left no violation; after the ECO, whose rerouting left 7,
sign-off read setup -75.9 ps and hold -2.5 ps (runs, Sixth pass).

(h) R15's and R17's slack and hold are at global route after the repair
hook, on the lane's views after its tree; R15's detailed routing was
stopped after 12 passes with 309 violations at the west edge, beside the
AXI pins, and R17's was not started.

(j) R18's slack and hold are from a sign-off run without drc and lvs
on the final files, before any ECO; its DRC column is the router's count
after its last pass. Its commit is 02dea2c with the routing cap of the
next commit in flow/top.mk.

(i) R16's slack and hold are from its ECO's report on the extracted
layout, where R11E's are sign-off's (+6.1 ps of hold there, +5.1 in the
same ECO report); its other figures equal R11E's, and its router's passes
left R11's counts.

R5 left the scan and table paths out of its figure (top_placement.rst).
R7's clock tree and R8's figures are after the tree; R8's slack is with
placement parasitics, read after the tree and before global routing.

(b) Detailed routing of the lane left 27,470 violations after its first
pass; first_pass.rst follows the run.

(a) The first full lane RTL, taken between commits e17b443 and ad1900c
while the lane was still being finished; the same logic as ad1900c but for
the datapath's clock gating.

(c) The router's count after its last pass; R9's slack and hold are from
sign-off on the extracted layout, where R7's are at global route.

(e) R12's slack and hold are after its tree, on placement parasitics; its
global routing kept its overflow and ran no repair, and its detailed
routing stopped after six passes. R11's slack and hold are on the routed
lane's extracted parasitics.

(d) The top's slack and hold are from sign-off of its first routed layout,
with no repair after global routing, and hold is at FF. Its global routing
kept its overflow on purpose, and its detailed routing stopped after two
passes.

(f) R13's slack and hold are at global route after repair; its detailed
routing was stopped after 17 passes, with 171 violations left, to route
R14.

(g) R14's and the lane ECO's slack and hold are from sign-off on the
extracted layouts; R14's TNS is sign-off's sum over 685 endpoints. The ECO's
utilization and area are of the routed lane, fill excluded.
