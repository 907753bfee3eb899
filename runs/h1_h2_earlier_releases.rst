h1 and h2: whole sign-offs of releases 1.0 and 1.1 at the release commit
=========================================================================

Each earlier release was signed off once more at commit a2a3baa, the release
commit of release 1.2, each in a fresh clone with an empty build folder,
three sign-off cores and four layout threads, side by side. The release
sign-off of release 1.2 (run v3) was started beside them as well, and the
machine's out-of-memory killer ended it at 18:18, when the memory in use
reached 46.9 of 48 GB. It was run again alone once h1 had ended.

h1 ran ``make signoff-1.0`` in 57 minutes. The sign-off command gave SIGNOFF
PASS on the release 1.0 configuration (31 passed, frozen, antenna and levels
not applicable), with its record check comparing the run with release 1.0's
figures in ``runs/signoff.csv`` (18 of 18) and its rebuilt views equal to
``views/1.0/``. The routed DEF of the build was release 1.0's, the checksum
that ``make check-1.0`` compares.

h2 ran ``make signoff-1.1`` in 60 minutes. The sign-off command gave SIGNOFF
PASS on the release 1.1 configuration (32 passed, antenna and levels not
applicable): frozen 5 of 5 against the routed 1.0 database, goals 6 of 6,
faults 4 of 4, record 18 of 18 against run e3's figures, and the rebuilt
views equal to ``views/1.1/``.

Verdicts::

   h1: PASS  record       18 of 18 items passed, 0 s
   h1: SIGNOFF PASS ashtarak_gme: 31 passed; not applicable: frozen, antenna, levels
   h2: PASS  frozen       5 of 5 items passed, 181 s
   h2: PASS  record       18 of 18 items passed, 0 s
   h2: SIGNOFF PASS ashtarak_gme_eco: 32 passed; not applicable: antenna, levels

Both make targets then ran the project's checks on their layouts, and each
target ended with a failure, on one check. The view check is now one-sided
(0.5 ps of optimism at most), and the views of releases 1.0 and 1.1 read the
fill inputs' hold optimistic, as release 1.1's sign-off record noted and as
release 1.2 corrects::

   h1: FAIL slow fill_inputs hold              view     23.97 ps, block     21.84 ps, gap   +2.14 ps, optimistic
   h1: FAIL fast fill_inputs hold              view     10.46 ps, block      8.49 ps, gap   +1.97 ps, optimistic
   h2: FAIL slow fill_inputs hold              view     24.46 ps, block     22.33 ps, gap   +2.14 ps, optimistic
   h2: FAIL fast fill_inputs hold              view     11.05 ps, block      9.08 ps, gap   +1.97 ps, optimistic

Every other project check passed on both layouts: the floorplan and scan
targets, clock trees (core_clk skew 28.2 ps and 31.9 ps at SS), clock
gating, SLVT share, the reset check, scan shift through all sixteen chains,
and the stall and crossing slack with 20 ps of pin skew.
