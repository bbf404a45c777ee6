Runs
====

Each run is the make flow on the full RTL of ``ecs`` at the slow corner (SS),
with the functional constraints: 5% derates on cells and nets, 10% on the
memories, 32 ps setup and 8 ps hold uncertainty. Clocks are ideal until the
tree is built, so hold figures before that are indicative only. Runs that
decided something have a note of their own.

===  =========  =========  ========  =========  ========  =====  ==========  ====================
Run  Stage      WNS (ps)   TNS (ps)  Hold (ps)  Overflow  DRC    Area (um2)  Note
===  =========  =========  ========  =========  ========  =====  ==========  ====================
1    synthesis  +2 (est.)  0         n/a        n/a       n/a    24,460      ``01_synthesis.rst``
2    placement  +19.7      0         +5.5       0         n/a    26,825
3    synthesis  +2 (est.)  0         n/a        n/a       n/a    24,106      ``01_synthesis.rst``
4    placement  +21.0      0         +5.8       0         n/a    26,472      ``04_placement.rst``
===  =========  =========  ========  =========  ========  =====  ==========  ====================

Runs 1 and 2 used the units before they were committed, with
``PROFILE_ENTRIES`` at 32. Runs 3 and 4 used commit ``c06dcf2``, with 16.
Areas include the 12,359 um2 of macros. Run 1 has 83,996 cells, of which
18,985 are registers, and run 3 has 82,249 cells with 18,473 registers.
Overflow is that of a global route of the placement, and DRC is counted from
detailed routing on.
