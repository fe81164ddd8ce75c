.. ============================================================================
.. index.rst : table of layout runs of tororo_cpt
.. ============================================================================

======================
Runs of ``tororo_cpt``
======================

Every run that placed or routed the block is listed below, newest last. Slack is
at SS in the ``func`` mode with the functional constraints, hold at FF; both use
ideal clocks until the clock tree exists, and sign-off's own extraction in runs
that reached it. DRC counts the router's markers and the kit deck's judged ones.
Area is the cell and macro area that the placer reports over the core. A record in this folder explains each run that
decided something. Runs E1 and E2 are ECO 1 on the final database of run F4, judged by
the ECO's sign-off configuration. Run F6 rebuilt release 1.1 from its commit with
``make release-signoff``. Run B1 ran the testbench of release 2.0 on the main
line's RTL, with no layout. Runs P6 to F10 laid out the release 2.0 estimator in
the frozen outline at 8 threads, and run F10 is its release run. Run F11 rebuilt
release 2.0 from its commit with ``make release-signoff``. Runs B2 to F14
judged release 2.1, which adds testbench cases to release 2.0 and keeps its
layout: B2 ran the function checks alone, F12 recorded the figures, F13 was the
release run of a first candidate commit, F14 is the release run, and F15 rebuilt
it with ``make release-signoff``. Run C1 made no layout and accounted for the
standard-cell area of run F14's stage databases with ``make area-account``.
Runs G1 to G6 laid release 2.1's netlist into the release 3.0 outline and stopped
after global routing, where a floorplan is judged; their slack is the flow's own
after the clock tree, in the layout constraints, and their overflow the global
router's after the stage's last repair. Run F16 took release 3.0 to GDS and ran
the sign-off command's layout and timing checks alone (``--only``), and run F17
is ``make signoff SIGNOFF_FLAGS=--record`` on the same commit. Run F18 is
release 3.0's release run, and run F19 rebuilt it with ``make release-signoff``.
Runs S1 and S2 synthesized the release 4.0 RTL with no layout, and run B3 ran its
function checks in ``make ci``. Runs G7, P7 and P8 laid out intermediate
commits of release 4.0 in release 3.0's outline: G7 up to global routing, P7
and P8 to GDS with no sign-off, so their DRC counts the router's markers only.
Run F20 is ``make signoff SIGNOFF_FLAGS=--record`` on release 4.0, run C2
accounted for its standard-cell area, and run F21 is release 4.0's release run.
Runs F23 and F24 are ``make signoff SIGNOFF_FLAGS=--record`` on two commits of
release 4.1's control unit from an empty build folder, run F24's commit is the
RTL of release 4.1, run F25 is release 4.1's release run, and run F26 rebuilt
it from its commit with ``make release-signoff``. Runs P9 and P10 laid out two
intermediate commits of release 4.2's control unit and were stopped before
their figures were read, run F27 is ``make signoff SIGNOFF_FLAGS=--record``
on the RTL of release 4.2, run F28 is release 4.2's release run, and run F29
rebuilt it from its commit with ``make release-signoff``. Run F30 is ``make
signoff SIGNOFF_FLAGS=--record`` on the RTL of release 4.3, run F31 is release
4.3's release run, and run F32 rebuilt it from its commit with ``make
release-signoff``.

====  ==========================  =================  =========  ==========  =========  ========  =====  ==============  ==========
Run   Netlist                     Stage reached      WNS (ps)   TNS (ps)    Hold (ps)  Overflow  DRC    Area (um2, %)   Record
====  ==========================  =================  =========  ==========  =========  ========  =====  ==============  ==========
P1    RTL of 14:08, N = 5         detailed place     -155.3     -38,186     -8.5       n/a       n/a    21,226 (57)     r01_first_placement
P2    RTL of 14:28, N = 4         detailed place     -51.9      -2,449      -7.8       n/a       n/a    21,789 (57)     r02_multipliers
P3    RTL of 14:28, N = 5         detailed place     -136.3     -38,511     -8.2       n/a       n/a    22,248 (57)     r02_multipliers
P4    commit c1a9517, N = 4       detailed place     -85.7      -2,153      -7.6       n/a       n/a    21,307 (57)     
P5    commit 3c891ff, N = 4       detailed place     -0.3       -0.3        -7.7       n/a       n/a    20,097 (57)     r03_synthesis_margin
F1    commit 793d9a6, N = 4       GDS, sign-off      +16.8      0           +9.9       0         0      21,589 (57.2)   r04_first_signoff
F2    commit c9eeeb0, N = 4       GDS, sign-off      +27.2      0           +11.8      0         0      21,441 (57.5)   r05_signoff_pass
F1-R  F1 + Vt recovery            GDS, partial       +14.6      0           +9.9       0         n/a    21,589 (57.2)   r06_vt_recovery
F3    commit 21e4769, N = 4       GDS, sign-off      +11.0      0           +11.8      0         0      21,441 (57.5)   r07_release_signoff
F4    commit 10d358b, N = 4       GDS, release       +11.0      0           +11.8      0         0      21,441 (57.5)   r09_release_1_0
E1    F4 + ECO 1, commit 0bdf357  GDS, sign-off      +11.1      0           +11.8      0         0      21,441 (57.5)   r10_eco1
E2    F4 + ECO 1, commit 5c3c0fe  GDS, sign-off      +11.1      0           +11.8      0         0      21,441 (57.5)   r10_eco1
F5    commit b1a2730, 1.0         GDS, release       +11.0      0           +11.8      0         0      21,441 (57.5)   r12_release_1_1
F5    commit b1a2730, ECO 1       GDS, release       +11.1      0           +11.8      0         0      21,441 (57.5)   r12_release_1_1
F6    commit b1a2730, 1.0         GDS, release       +11.0      0           +11.8      0         0      21,441 (57.5)   r13_release_1_1_rebuild
F6    commit b1a2730, ECO 1       GDS, release       +11.1      0           +11.8      0         0      21,441 (57.5)   r13_release_1_1_rebuild
B1    commit e5391e4, bench       RTL bench only     n/a        n/a         n/a        n/a       n/a    n/a             r15_bench_intake, r14_main_mutants
P6    commit f8c801f              detailed place     +20.9      0           -7.5       n/a       n/a    23,998 (64.4)   r16_release_2_0_first_layout
F7    f8c801f + 8c4802c           GDS, sign-off      +14.8      0           +11.4      0         0      24,329 (65.2)   r16_release_2_0_first_layout
F8    commit 3670a91              GDS, sign-off      +15.3      0           +12.6      0         0      24,436 (65.5)   r17_release_2_0_closure
F9    commit bd0425f              GDS, sign-off      +14.7      0           +7.0       0         0      24,351 (65.3)   r17_release_2_0_closure
F10   commit bd0425f              GDS, release       +14.7      0           +7.0       0         0      24,351 (65.3)   r18_release_2_0
F11   commit bd0425f, rebuilt     GDS, release       +14.7      0           +7.0       0         0      24,351 (65.3)   r19_release_2_0_rebuild
B2    commit 6661251, bench       RTL bench only     n/a        n/a         n/a        n/a       n/a    n/a             r20_mutants_2_1
F12   commit 2ff9c6d, --record    GDS, sign-off      +14.7      0           +7.0       0         0      24,351 (65.3)   r21_release_2_1
F13   commit 96754e3              GDS, release       +14.7      0           +7.0       0         0      24,351 (65.3)   r21_release_2_1
F14   commit e3fd7f7              GDS, release       +14.7      0           +7.0       0         0      24,351 (65.3)   r21_release_2_1
F15   commit e3fd7f7, rebuilt     GDS, release       +14.7      0           +7.0       0         0      24,351 (65.3)   r21_release_2_1
C1    F14, commit e3fd7f7         area account       n/a        n/a         n/a        n/a       n/a    24,351 (65.3)   r22_area_account
G1    commit e3fd7f7 netlist      global route       +18.2      0           +10.2      59        n/a    24,317 (70.8)   r23_release_3_0_floorplan
G2    commit e3fd7f7 netlist      global route       +20.1      0           +10.0      45        n/a    24,355 (70.9)   r23_release_3_0_floorplan
G3    commit e3fd7f7 netlist      global route       +15.2      0           +10.0      11        n/a    24,404 (71.0)   r23_release_3_0_floorplan
G4    commit e3fd7f7 netlist      global route       +16.1      0           +10.0      1         n/a    24,356 (70.9)   r23_release_3_0_floorplan
G5    commit e3fd7f7 netlist      global route       +14.7      0           +10.1      0         n/a    24,372 (70.9)   r23_release_3_0_floorplan
G6    commit e3fd7f7 netlist      global route       +21.5      0           +10.0      2         n/a    24,358 (70.9)   r23_release_3_0_floorplan
F16   commit 8dd9f7b              GDS, partial       +13.5      0           +12.1      0         0      24,372 (70.9)   r24_release_3_0
F17   commit 8dd9f7b, --record    GDS, sign-off      +13.5      0           +12.1      0         0      24,372 (70.9)   r24_release_3_0
F18   commit b656efc              GDS, release       +13.5      0           +12.1      0         0      24,372 (70.9)   r24_release_3_0
F19   commit b656efc, rebuilt     GDS, release       +13.5      0           +12.1      0         0      24,372 (70.9)   r24_release_3_0
S1    commit f904659              synthesis          n/a        n/a         n/a        n/a       n/a    n/a             r25_release_4_0_rtl
S2    commit 54e41bd              synthesis          n/a        n/a         n/a        n/a       n/a    n/a             r25_release_4_0_rtl
G7    commit f904659              global route       +12.3      0           +13.1      0         n/a    24,917 (72.5)   r25_release_4_0_rtl
P7    commit f904659              GDS, no sign-off   +10.0      0           +10.9      0         0      24,917 (72.5)   r25_release_4_0_rtl
P8    b64a78b, 7fcc417, fb917c5   GDS, no sign-off   +9.2       0           +9.2       0         0      24,641 (71.7)   r25_release_4_0_rtl
B3    commit 54e41bd, bench       RTL bench only     n/a        n/a         n/a        n/a       n/a    n/a             r25_release_4_0_rtl
F20   commit c27bb21, --record    GDS, sign-off      +11.6      0           +12.5      1         0      24,489 (71.3)   r26_release_4_0
C2    F20, commit c27bb21         area account       n/a        n/a         n/a        n/a       n/a    24,489 (71.3)   r26_release_4_0
F21   commit e497331              GDS, release       +11.6      0           +12.5      1         0      24,489 (71.3)   r26_release_4_0
F22   commit e497331, rebuilt     GDS, release       +11.6      0           +12.5      1         0      24,489 (71.3)   r26_release_4_0
F23   commit 80c8fa7, --record    GDS, sign-off      +12.5      0           +6.7       3         0      24,600 (71.6)   r27_release_4_1
F24   commit 0a61390, --record    GDS, sign-off      +13.8      0           +10.6      3         0      24,555 (71.5)   r27_release_4_1
F25   commit d99528d              GDS, release       +13.8      0           +10.6      3         0      24,555 (71.5)   r27_release_4_1
F26   commit d99528d, rebuilt     GDS, release       +13.8      0           +10.6      3         0      24,555 (71.5)   r27_release_4_1
P9    commit 2ad67a9, --record    GDS, stopped       n/a        n/a         n/a        n/a       n/a    n/a             r28_release_4_2
P10   commit 9efefa6, --record    GDS, stopped       n/a        n/a         n/a        n/a       n/a    n/a             r28_release_4_2
F27   commit a2384a4, --record    GDS, sign-off      +13.6      0           +12.0      6         0      24,597 (71.6)   r28_release_4_2
F28   commit 91b09dc              GDS, release       +13.6      0           +12.0      6         0      24,597 (71.6)   r28_release_4_2
F29   commit 91b09dc, rebuilt     GDS, release       +13.6      0           +12.0      6         0      24,597 (71.6)   r28_release_4_2
F30   commit 96dc5f6, --record    GDS, sign-off      +13.3      0           +8.9       3         0      24,726 (72.0)   r29_release_4_3
F31   commit 5dc58de              GDS, release       +13.3      0           +8.9       3         0      24,726 (72.0)   r29_release_4_3
F32   commit 5dc58de, rebuilt     GDS, release       +13.3      0           +8.9       3         0      24,726 (72.0)   r29_release_4_3
====  ==========================  =================  =========  ==========  =========  ========  =====  ==============  ==========
