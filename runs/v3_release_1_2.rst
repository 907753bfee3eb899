v3: release 1.2
===============

Release 1.2 is commit a2a3baa. The build of run g2 (commit c7cce42, a fresh
clone with an empty build folder) was checked out at a2a3baa, which changes
no input of the design or the layout against c7cce42 and adds the documents,
the layout picture and g2's record of figures. ``make release
SIGNOFF_JOBS=3`` then ran the release sign-off of the release 1.2
configuration on that build. Every stage of the flow was up to date, so
nothing was rebuilt.

The first start of this run, beside runs h1 and h2, was ended by the
machine's out-of-memory killer during its macro checks (see the record of h1
and h2). The second ran after h1 had ended, beside the end of h2 and a CI
run, in 58 minutes.

Verdict::

   make release (signoff run signoff/ashtarak_gme_r12.toml -j 3 --release)
   PASS  rebuilt      3 of 3 items passed, 2 s
   PASS  frozen       4 of 4 items passed, 151 s
   PASS  mutants      2 of 2 items passed, 3255 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       4 of 4 items passed, 202 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ashtarak_gme_r12: 32 passed; not applicable: antenna, levels

CI (``.ci/run``) passed 12 of 12 steps on a clean clone of a2a3baa with an
empty HOME, in 12 minutes, the release 1.0 checksum step among them.
