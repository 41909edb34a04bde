Release bars (``signoff run --release``)
========================================

Both runs read the final databases of the clean build ``clean-aff15d7``
(``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` in a fresh clone of commit
aff15d7, started 09:53 UTC), each with an output folder of its own.

``rast_tile``
-------------

``signoff run signoff/rast_tile.toml -D variant=base -j 4 --release --out
build/signoff/rast_tile-release``, started once the tile's own sign-off of
that build had passed::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rast_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

Every recorded figure equals that of the build's sign-off (setup +0.272 ns,
hold +0.044 ns, 15.0 mW, 17,167 timed endpoints).

``rast_top``
------------

``signoff run signoff/rast_top.toml -D variant=base -j 6 --release --out
build/signoff/rast_top-release``, started beside the build's own sign-off of
the top at 12:35 UTC, was stopped at 13:15 UTC once its antenna check had
failed on the net that fails the build's sign-off (``signoff/pending``,
``rast_top:antenna``), since no release can pass with it. The checks that had
finished by then::

   FAIL  antenna      0 of 1 items passed, 83 s
   PASS  lock, design, size, structure, equiv, crossings, placement, electrical,
         parasitics, slack, corners, lvs, exceptions, constrained, clocks, sdc, grid

No release verdict of the top exists yet.
