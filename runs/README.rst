Runs
====

Each row is one run that decided something. The record named in the last
column gives the tool's own lines, the cause and what followed. Slack is at
the SS corner with parasitics estimated from placement, unless the record
says otherwise. Areas are standard cells and macros.

===== ================ ======== ============== ========= ========= ========== ========== ======== ===== ============= ===============================
run   level            commit   stage reached  WNS (ps)  TNS (ps)  hold (ps)  overflow   DRC      util  area (um2)    record
===== ================ ======== ============== ========= ========= ========== ========== ======== ===== ============= ===============================
R1    both, synthesis  5887b86  synthesis      \-        \-        \-         \-         \-       \-    \-            trial_synthesis.rst
R2    lane, 8-lane     (a)      placement      +5.0      0.0       +23.9      not run    not run  56.0  11,556        lane_placement.rst
      outline
R3    lane, 6-lane     5887b86  placement      +27.7     0.0       +23.7      not run    not run  54.3  11,173        lane_placement.rst
      outline
R4    top, 6 lanes     3866077  placement      -342.2    -1068765  met        not run    not run  \-    \-            top_placement.rst
===== ================ ======== ============== ========= ========= ========== ========== ======== ===== ============= ===============================

No run has reached clock tree synthesis or routing yet, so there is no
overflow, DRC count or extracted slack to report.

(a) The first full lane RTL, taken between commits e17b443 and ad1900c
while the lane was still being finished; the same logic as ad1900c but for
the datapath's clock gating.
