Run full-8: release 1.2's call
==============================

Release 1.2's call: ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit b09c8cb
into an empty build folder, on eight threads (the flow) and ten (the ECO), started at 16:50 UTC
on 2026-12-28. Commit b09c8cb holds the stage inputs of commit b984042, whose call (run
recover-1) lost its build folder with the machine before it could be resumed.

Stamps written, from the start at 16:50::

    synthesis 16:55, floorplan 16:57, placement 17:03

The stamps' names so far are those of the first call, since no stage input changed.
