v2: release 1.1
===============

Release 1.1 is commit 0ae3c5b. The build of run e3 (commit 5bd39c7, a fresh
clone with an empty build folder) was checked out at 0ae3c5b, which changes
no input of the design or the layout against 5bd39c7 and adds the documents
and e3's record of figures. ``make release`` then ran the release sign-off of
the release 1.1 configuration on that build, with six cores, in 24 minutes.
Every stage of the flow was up to date, so nothing was rebuilt, and the
record of figures matched e3's.

Verdict::

   make release (signoff run signoff/ashtarak_gme_eco.toml -j 6 --release)
   PASS  rebuilt      3 of 3 items passed
   PASS  frozen       5 of 5 items passed
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       4 of 4 items passed, 98 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ashtarak_gme_eco: 32 passed; not applicable: antenna, levels

The project's checks of the 1.1 layout ran in e3 on the same build and all
passed. CI (``.ci/run``) passed 11 of 11 steps on a clean clone of 0ae3c5b
with an empty HOME. Not run for this release: a whole sign-off of the
release 1.0 configuration (its lock, rebuilt and design checks passed on this
build).
