freeze-3: one make signoff of the four releases, stopped by a full disk
=======================================================================

``make signoff`` was run once from a fresh clone of b6e96d1, with build/
empty, to build and sign off all four releases with the new gates. It ran
for 2 h 21 min and then stopped, because the machine's disk filled: the
clone's build, the development build and the scratch folders of earlier runs
took all of it. Release 1.1's repair failed to write its database::

   Error: close for build/dit_tile_eco/7_6_repair_hold_func_FF.odb failed: basic_ios::clear: iostream error

and release 2.1's checks failed at the same time (``mkdir: cannot create
directory 'build/checks_1g_eco/leaves': No space left on device``). The
scratch folders were removed afterwards; they were not needed by any build.

What the run showed before it stopped:

.. list-table::
   :header-rows: 1

   * - release
     - result
   * - 1.0 (dit_tile)
     - flow to GDS, own checks passed, ``signoff run --record`` read
       ``SIGNOFF PASS dit_tile: 28 passed``, ``make release-1-0-unchanged``
       passed (``release 1.0 in build/dit_tile equals route-6``) and its
       failing cases were caught, check-views timed every mode and corner
   * - 2.0 (dit_tile_1g)
     - flow to GDS beside release 1.0 (detailed route 2,503 s, repair 629 s),
       ``SIGNOFF PASS dit_tile_1g: 29 passed``, r2-signoff passed; its
       1_synth.v, 6_final.v, 6_final.def and GDS (dates zeroed) equal
       speed-4's by ``scripts/release_unchanged.sh check runs/speed-4.sha256``
       on the clone's build, run by hand after the stop
   * - 1.1 (dit_tile_eco)
     - patch and route done (7_5_route 868 s), repair stopped by the disk
   * - 2.1 (dit_tile_1g_eco)
     - change, route and finish done in the form of b6e96d1; its DEF
       comparison failed on the non-default rule that b6e96d1's comparison
       did not yet allow, then the disk filled

The run is not a sign-off of any release. It shows that the new make rules
leave releases 1.0 and 2.0 building and signing off as before from a fresh
clone, and release 2.0 byte for byte speed-4's. The whole four-release run,
its time against the four and a half hours that the plan allows, and the
gate that fails it on release 2.1's open items were not completed.
