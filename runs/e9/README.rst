Run E9: excerpts
================

Excerpts of run E9, the try at release 1.1's release run: a clean clone of
commit ffecfde under the project's parent folder, ``make signoff
SIGNOFF_FLAGS="--release --record"`` with HOME empty, which built release
1.0 and the ECO's stages to the routed database; the same clone, brought to
commit bd4ecb6, then ran the new closure stage and the stages after it
(make's content stamps kept every earlier stage). Copied from its build:

- closure.txt: build/eco1/closure/closure.rpt, the closure stage's record
  (paths under 0.05 ns, the buffers and the slack before and after).
- timing.txt: the final stage's worst slack in both modes and corners
  (build/eco1/final/timing_func.rpt, timing_shift.rpt).
- clock.rpt: ``make eco_clock_report`` on the final database.
- change.txt: the head of the change report (build/eco1/final/change.rpt).

The layout picture is runs/routed_e9.png (the final stage's picture,
scaled to 800 pixels and 64 colours). Sign-off did not run on this build:
signoff refused ``--release`` together with ``--record`` (SIGNOFF ERROR:
"CI and releases compare figures with the record; write it in a run of your
own").
