eco-6: setup repair with rebuffering in the ECO (stopped)
=========================================================

Source: eco-3's inputs (signoff-5's route.odb, clean checkout of b2dcd61, and the ECO's extraction)
and the ECO stage of 2da037a with ``ECO_STEPS="setup hold"``, ``make`` at 4 threads: stopped after
2 min 18 s.

No layout picture: the run wrote no database.

.. code-block:: text

   [INFO FLW-0060] routed, extracted, slow corner: setup WNS -0.696 ns, TNS -28.092 ns, hold WNS 0.380 ns
   [INFO RSZ-0100] Repair move sequence: SizeUpMove SwapPinsMove BufferMove SplitLoadMove
   [INFO RSZ-0094] Found 108 endpoints with setup violations.
   [WARNING RSZ-0075] makeBufferedNet failed for driver _158515_/Y    (15 such warnings)
   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_158281_/Y' and net '_061871_' at grid (1148850, 645150): found route to 1 pins, expected 4
   Error: eco.tcl, 140 RSZ-0074

The resizer's rebuffering builds its trees from the session's global routes, and on the routed
database those do not reach every pin of a net, so the setup repair stopped on the first net it
tried to rebuffer. The ECO's setup repair now skips buffering (``eco_setup_skip_buffering``), which
leaves sizing and pin swaps (run eco-7). The default flow's ECO repairs hold only.
