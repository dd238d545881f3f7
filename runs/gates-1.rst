gates-1: the release gates of make signoff seen to fail
======================================================

``make signoff`` now ends with two gates for the released levels, and each
was run once on a bad input before it was trusted. Both ran on the build of
eco-5 (commit 137669c), copied where the test had to change a file.

Sign-off verdict (design review, finding S5)
--------------------------------------------

SIGNOFF OPEN exits 0, so a pending row under dit_tile or dit_tile_eco would
have let the old recipe count the level as passed. The sign-off runs of both
levels now go through ``make signoff-verdict``, which keeps the run's output
in build/signoff/NAME.verdict.log and passes only if its last line is
``SIGNOFF PASS NAME: ...`` (scripts/signoff_verdict.sh). Release 2.0 goes
through the same gate with OPEN allowed, so that a 2.0 target that stays
listed in signoff/pending leaves 2.0 open without failing the build.

A scratch copy of the repository set a die-area goal of at most 43,000 um2 in
its own signoff/dit_tile.toml and listed the item in its signoff/pending as
``dit_tile:goals:die_area_um2*``. Its full sign-off run (``-j 4``) read OPEN,
and the gate refused it. The gate's verdict below is the committed script's,
run again on that log:

::

   OPEN  goals        4 of 5 items passed, 0 s
           fail die_area_um2: 43562 (at most 43000) [open: scratch copy of the verdict gate test: ...]
   SIGNOFF OPEN dit_tile (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff_verdict: FAIL dit_tile, sign-off reads SIGNOFF OPEN, and only SIGNOFF PASS is accepted here

The gate also refuses a log without a verdict line, an empty or missing log
and a verdict of another configuration. It reads only the verdict line, since
the pipe through ``tee`` hides sign-off's exit status; a FAIL, an ERROR or a
crash leaves no PASS line and fails too.

Release 1.0 unchanged (design review, finding S1)
-------------------------------------------------

Release 2.0 is built from copies of release 1.0's stage scripts, so after the
build that makes both, ``make release-1-0-unchanged`` compares release 1.0's
1_synth.v, 6_final.v and 6_final.def with the SHA-256 digests of route-6's in
runs/route-6.sha256, and its GDS with route-6's digest taken with the
BGNLIB and BGNSTR dates zeroed (scripts/compare_gds.py). On eco-5's build it
passed, and both targets were run again on it at commit 15ddec9.
``make release-1-0-unchanged-fails`` changes one byte of the DEF, one
byte of the GDS's library name, one of its dates, removes a file and breaks a
digest line:

::

   release_unchanged: FAIL 6_final.def differs from route-6's (sha256 b6cae354..., route-6 6c9b68b0...)
   release_unchanged: FAILED: 6_final.def
   compare_gds: FAIL first difference at record 3, byte 38 (4 into the record)
   release_unchanged: FAILED: 6_final.gds
   compare_gds: PASS 14152125 records equal but for the dates of 1 of 95 BGNLIB and BGNSTR records
   release_unchanged: FAIL 6_final.v is missing from build/checks/release_1_0/missing
   release_unchanged: FAIL build/checks/release_1_0/short.sha256 line 4 is malformed: 6_final.def sha256 6c9b68b0...
   release_unchanged: FAILED, the digest file is not usable

The same script compared eco-4's and eco-5's release 1.0 GDS, which run
eco-5 had compared with a script that the repository did not keep:

::

   compare_gds: PASS 14152125 records equal but for the dates of 95 of 95 BGNLIB and BGNSTR records

Not shown here: the gates inside one complete ``make signoff``, which the
release build runs.
