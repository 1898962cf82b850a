Run full-8: release 1.2's call
==============================

Release 1.2's call: ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit b09c8cb
into an empty build folder, on eight threads (the flow) and ten (the ECO), started at 16:50 UTC
on 2026-12-28. Commit b09c8cb holds the stage inputs of commit b984042, whose call (run
recover-1) lost its build folder with the machine before it could be resumed.

Stamps written, from the start at 16:50::

    synthesis 16:55, floorplan 16:57, placement 17:03

No stage input changed since the first call, whose record gives its route fix's and recovery's
stamps as ``fix-54e78239561e6ec2`` and ``recover-1190ce499303770a``; this call's are compared
with them below when it reaches them.
