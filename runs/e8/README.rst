Run E8: excerpts
================

Excerpts of run E8 (release 1.1 development run; a clone whose files are
those of commit c0b62b8), copied from its build:

- signoff.txt: ``signoff run signoff/brx_slice_eco.toml -j 10 --release``,
  the whole output (SIGNOFF FAIL on goals and record).
- timing.txt: the final stage's worst slack in both modes and corners
  (build/eco1/final/timing_func.rpt, timing_shift.rpt).
- worst_setup.txt: the head of build/eco1/final/paths.rpt.
- clock.rpt: ``make eco_clock_report``.
- power_ratio.txt: ``make eco_power_ratio``, its power groups.
- change.txt: the head of the change report (build/eco1/final/change.rpt).

The layout picture is runs/routed_e8.png (the final stage's picture,
scaled to 800 pixels and 64 colours).
