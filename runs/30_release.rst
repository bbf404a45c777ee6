Run 30: make signoff of release 1.6, commit 3f84084
===================================================

One ``make signoff`` on a clean checkout of ``3f84084``, which mends the
margin of the workload's start that run 28's sweep found, with an empty
build folder. It started while run 28's project checks were still running
and builds releases 1.0 to 1.4 and the grade by their flows, as run 28 did.
Its result is not recorded in this commit.
