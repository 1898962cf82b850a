# Runs

One row per run that decided something. Slack figures are at the slow corner (SS) with the 5%
OCV derates, 10% on the memories and 28 ps of setup uncertainty, ideal clocks before the tree.

| run | commit | stage reached | WNS (ps) | TNS (ps) | hold WNS SS / FF (ps) | overflow | DRC | area (um2) | record |
|---|---|---|---|---|---|---|---|---|---|
| sizing | 38fd26a | first synthesis, NUM_PHASES 6 to 12 | | | | | | | [sizing.rst](sizing.rst) |
| place-0 | 096bb91 | global placement and placement repair | -94.2 | -11,906 | | | | | [place-1/record.rst](place-1/record.rst) |
| place-1 | 52a6cd9 | global placement and placement repair | -8.0 | -69.9 | +9.0 / +0.1 | 0.195 (placer density) | not routed | 9,273 (53%) | [place-1/record.rst](place-1/record.rst) |
