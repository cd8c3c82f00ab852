Runs
====

Each row is one run of the layout flow or of the sign-off command that decided
something. Slack is core_clk's at the slow corner (1.08 V, 125 C) with 5%
derates and the specification's uncertainty, hold core_clk's at the fast
corner. Overflow is the global router's count of tracks over capacity; DRC is
the detailed router's count. Cells and cell area count the standard cells
without fill, and the die area is the outline's. The records beside this file
give the cause and the fix where a run changed the plan.

======== ======== ======= ========== ======== ======== ========= ======== === ====== =============== ============ =====
Run      Level    Commit  Stage      WNS (ns) TNS (ns) Hold (ns) Overflow DRC Cells  Cell area (um2) Die (mm2)    Util
======== ======== ======= ========== ======== ======== ========= ======== === ====== =============== ============ =====
part-1   cqp_part 00a284c placement  -0.477   -30.0    not run   not run  -   14,926 not recorded    not recorded 55.9%
part-2   cqp_part 58d5d4d placement  -0.236   -0.303   -0.162    -        -   14,654 331,915         1.296        55.7%
part-2   cqp_part 58d5d4d clock tree +0.590   0        +0.100    -        -   16,205 358,295         1.296        57.7%
part-2   cqp_part 58d5d4d routing    +0.939   0        +0.054    1,864    0   16,398 360,784         1.296        57.9%
part-2s  cqp_part 58d5d4d sign-off   +0.278   0        +0.068    -        0   16,398 360,784         1.296        57.9%
part-2e  cqp_part 9d5075c ECO        +0.939   0        +0.054    -        0   16,398 360,784         1.296        57.9%
part-3   cqp_part 62882da routing    +0.906   0        +0.054    0        0   16,380 360,353         1.296        57.9%
part-3   cqp_part 62882da ECO        +0.905   0        +0.079    -        0   16,429 360,721         1.296        57.9%
part-3s  cqp_part 62882da sign-off   +0.395   0        +0.083    -        0   16,429 360,721         1.296        57.9%
top-1    cqp_top  00a284c placement  +0.273   0        not run   not run  -   12,021 not recorded    not recorded 91.7%
top-2    cqp_top  d759d3d placement  +0.519   0        -0.164    -        -   19,173 not recorded    not recorded 93.2%
top-2    cqp_top  d759d3d clock tree +0.849   0        +0.100    -        -   20,597 not recorded    not recorded 93.6%
top-2    cqp_top  d759d3d routing    +0.774   0        +0.069    8,918    0   21,834 not recorded    not recorded 93.8%
top-2s   cqp_top  d759d3d sign-off   +0.582   0        +0.057    -        0   21,834 not recorded    6.162        93.8%
top-3    cqp_top  58d5d4d placement  +0.332   0        -0.164    -        -   19,484 378,959         6.162        93.3%
top-3    cqp_top  58d5d4d clock tree +0.973   0        +0.101    -        -   20,488 398,034         6.162        93.6%
top-3    cqp_top  58d5d4d routing    +1.144   0        +0.091    7,593    0   21,729 406,333         6.162        93.8%
top-3s   cqp_top  58d5d4d sign-off   +0.880   0        +0.078    -        0   21,729 406,333         6.162        93.8%
top-3e   cqp_top  9d5075c ECO        +1.144   0        +0.091    -        0   21,729 406,333         6.162        93.8%
top-4    cqp_top  62882da placement  +0.519   0        -0.190    -        -   19,520 379,358         6.162        93.3%
top-4    cqp_top  62882da clock tree +1.371   0        +0.100    -        -   20,544 398,959         6.162        93.6%
top-4    cqp_top  62882da routing    +1.230   0        +0.088    14       0   21,566 405,088         6.162        93.7%
top-4    cqp_top  62882da ECO        +1.230   0        +0.088    -        0   21,566 405,088         6.162        93.7%
top-4s   cqp_top  62882da sign-off   +1.036   0        +0.048    -        0   21,566 405,088         6.162        93.7%
rel-1.0  cqp_part 87ccd6d sign-off   +0.395   0        +0.083    0        0   16,429 360,721         1.296        57.9%
rel-1.0  cqp_top  87ccd6d sign-off   +1.036   0        +0.048    14       0   21,566 405,088         6.162        93.7%
eco-1.1  cqp_part a71b477 ECO        +0.905   0        +0.078    -        0   16,434 360,882         1.296        57.9%
eco-1.1  cqp_part a71b477 sign-off   +0.396   0        +0.078    -        0   16,434 360,882         1.296        57.9%
eco-1.1  cqp_top  34474ef ECO        +1.230   0        +0.088    -        0   21,566 405,088         6.162        93.7%
eco-1.1  cqp_top  34474ef sign-off   +1.036   0        +0.048    -        0   21,566 405,088         6.162        93.7%
rel-1.1  cqp_part bd772cb sign-off   +0.395   0        +0.083    -        0   16,429 360,721         1.296        57.9%
rel-1.1  cqp_top  bd772cb sign-off   +1.036   0        +0.048    -        0   21,566 405,088         6.162        93.7%
rel-1.1  cqp_part bd772cb ECO s-o    +0.396   0        +0.078    -        0   16,434 360,882         1.296        57.9%
rel-1.1  cqp_top  bd772cb ECO s-o    +1.036   0        +0.048    -        0   21,566 405,088         6.162        93.7%
eco-1.2  cqp_part 4a8e9d7 carried    +0.905   0        +0.078    -        0   16,434 360,882         1.296        57.9%
eco-1.2  cqp_part 4a8e9d7 sign-off   +0.396   0        +0.078    -        0   16,434 360,882         1.296        57.9%
eco-1.2  cqp_top  4a8e9d7 ECO        +0.835   0        +0.088    -        0   21,627 405,709         6.162        93.7%
eco-1.2  cqp_top  4a8e9d7 sign-off   +0.646   0        +0.048    -        0   21,627 405,709         6.162        93.7%
rel-1.2  cqp_part 17baa50 sign-off   +0.395   0        +0.083    -        0   16,429 360,721         1.296        57.9%
rel-1.2  cqp_top  17baa50 sign-off   +1.036   0        +0.048    -        0   21,566 405,088         6.162        93.7%
rel-1.2  cqp_part 17baa50 ECO s-o    +0.396   0        +0.078    -        0   16,434 360,882         1.296        57.9%
rel-1.2  cqp_top  17baa50 ECO s-o    +1.036   0        +0.048    -        0   21,566 405,088         6.162        93.7%
rel-1.2  cqp_part 217d415 1.2 s-o    +0.396   0        +0.078    -        0   16,434 360,882         1.296        57.9%
rel-1.2  cqp_top  217d415 1.2 s-o    +0.646   0        +0.048    -        0   21,627 405,709         6.162        93.7%
rel-1.2b cqp_part 07cc3c1 sign-off   +0.395   0        +0.083    -        0   16,429 360,721         1.296        57.9%
rel-1.2b cqp_top  07cc3c1 sign-off   +1.036   0        +0.048    -        0   21,566 405,088         6.162        93.7%
rel-1.2b cqp_part 07cc3c1 ECO s-o    +0.396   0        +0.078    -        0   16,434 360,882         1.296        57.9%
rel-1.2b cqp_top  07cc3c1 ECO s-o    +1.036   0        +0.048    -        0   21,566 405,088         6.162        93.7%
rel-1.2b cqp_part 07cc3c1 1.2 s-o    +0.396   0        +0.078    -        0   16,434 360,882         1.296        57.9%
rel-1.2b cqp_top  07cc3c1 1.2 s-o    +0.646   0        +0.048    -        0   21,627 405,709         6.162        93.7%
base-2.0 cqp_part 49b0471 ECO        +0.906   0        +0.032    2        0   16,629 366,460         1.296        58.4%
base-2.0 cqp_top  49b0471 ECO        +0.716   0        +0.084    31       0   21,931 409,047         6.162        93.8%
trees-1  cqp_part 6d38dd4 ECO        +0.725   0        +0.087    911      0   14,852 348,691         1.296        57.0%
trees-1  cqp_top  6d38dd4 ECO        +0.931   0        +0.090    24       0   21,323 404,368         6.162        93.7%
trees-2  cqp_part 085c5a2 ECO        +0.635   0        +0.097    996      0   14,918 350,578         1.296        57.1%
trees-2  cqp_top  085c5a2 ECO        +0.468   0        +0.059    7        0   21,114 400,035         6.162        93.7%
dens-0.5 cqp_part 40262c4 ECO        +0.855   0        +0.065    391      0   15,259 354,713         1.296        57.5%
depth-12 cqp_part 40262c4 ECO        +0.993   0        +0.082    313      0   13,743 311,776         1.224        57.1%
depth-12 cqp_top  40262c4 ECO        +1.300   0        +0.073    1        0   20,380 393,877         6.162        89.2%
depth-16 cqp_top  40262c4 ECO        +1.167   0        +0.054    17       0   20,646 395,385         6.162        93.6%
depth-13 cqp_part 178a448 ECO        +0.829   0        +0.084    334      0   14,123 320,064         1.238        57.3%
depth-13 cqp_top  178a448 ECO        +1.229   0        +0.037    9        0   20,769 395,238         6.162        89.8%
untimed  cqp_part 0ad1a63 ECO        +0.838   0        +0.083    250      0   14,678 333,937         1.238        58.5%
outline  cqp_part 5401f0c ECO        +1.265   0        +0.048    5        0   13,429 319,080         1.236        57.3%
outline  cqp_top  5401f0c ECO        +1.000   0        +0.100    13       0   20,685 400,101         5.929        93.3%
cfg      cqp_top  2ebb0e5 ECO        +1.078   0        +0.083    9        0   20,538 399,625         5.929        93.3%
rel-2.0  cqp_part f405291 sign-off   +1.354   0        +0.032    5        0   13,429 319,080         1.236        57.3%
rel-2.0  cqp_top  f405291 sign-off   +1.019   0        +0.083    9        0   20,538 399,625         5.929        93.3%
rel-2.0b cqp_part e317730 sign-off   +1.354   0        +0.032    5        0   13,429 319,080         1.236        57.3%
rel-2.0b cqp_top  e317730 sign-off   +1.019   0        +0.083    9        0   20,538 399,625         5.929        93.3%
eco-2.1  cqp_top  ab7e01e metal ECO  +1.078   0        +0.083    0        0   20,538 399,625         5.929        93.3%
rel-2.1  cqp_part 5521db1 sign-off   +1.354   0        +0.032    5        0   13,429 319,080         1.236        57.3%
rel-2.1  cqp_top  5521db1 sign-off   +1.019   0        +0.083    9        0   20,538 399,625         5.929        93.3%
g160-1   cqp_part 7f75f67 ECO        +0.601   0        +0.042    -        0   13,903 324,667         1.236        57.8%
g160-1   cqp_top  7f75f67 ECO        +0.461   0        +0.088    -        0   21,408 not recorded    5.929        93.5%
g160-13  cqp_part 24d0299 ECO        +0.601   0        +0.042    4        0   13,903 324,667         1.236        57.8%
g160-13  cqp_top  24d0299 ECO        +0.494   0        +0.094    19       0   21,253 413,754         5.929        93.5%
rel-3.0  cqp_part 94cc367 placement  -0.260   -0.260   -0.093    -        -   13,216 313,703         1.253        56.1%
rel-3.0  cqp_part 94cc367 clock tree +0.303   0        +0.100    -        -   14,206 332,387         1.253        57.6%
rel-3.0  cqp_part 94cc367 ECO        +0.402   0        +0.046    4        0   14,393 334,399         1.253        57.8%
rel-3.0  cqp_part 94cc367 sign-off   +0.358   0        +0.052    4        0   14,393 334,399         1.253        57.8%
rel-3.0  cqp_top  94cc367 placement  +0.047   0        -0.173    -        -   19,478 386,253         5.929        94.2%
rel-3.0  cqp_top  94cc367 clock tree +0.299   0        +0.100    -        -   20,438 402,218         5.929        94.5%
rel-3.0  cqp_top  94cc367 ECO        +0.321   0        +0.072    26       0   20,956 408,864         5.929        94.6%
rel-3.0  cqp_top  94cc367 sign-off   +0.279   0        +0.103    26       0   20,956 408,864         5.929        94.6%
rel-3.0b cqp_part c91666b sign-off   +0.358   0        +0.052    4        0   14,393 334,399         1.253        57.8%
rel-3.0b cqp_top  c91666b sign-off   +0.279   0        +0.103    26       0   20,956 408,864         5.929        94.6%
rel-3.1  cqp_part 5a57ada placement  -0.493   -1.798   -0.086    -        -   13,238 313,559         1.253        56.1%
rel-3.1  cqp_part 5a57ada clock tree +0.269   0        +0.100    -        -   14,293 334,193         1.253        57.8%
rel-3.1  cqp_part 5a57ada ECO        +0.428   0        +0.030    5        0   14,520 336,457         1.253        57.9%
rel-3.1  cqp_part 5a57ada sign-off   +0.522   0        +0.038    5        0   14,520 336,457         1.253        57.9%
rel-3.1  cqp_top  5a57ada placement  +0.245   0        -0.199    -        -   19,424 384,979         5.929        94.2%
rel-3.1  cqp_top  5a57ada clock tree +0.406   0        +0.100    -        -   20,459 403,746         5.929        94.5%
rel-3.1  cqp_top  5a57ada ECO        +0.420   0        +0.087    10       0   21,212 411,580         5.929        94.7%
rel-3.1  cqp_top  5a57ada sign-off   +0.428   0        +0.090    10       0   21,212 411,580         5.929        94.7%
======== ======== ======= ========== ======== ======== ========= ======== === ====== =============== ============ =====

The g160 and rel-3.0 rows are at the 160 MHz grade (core_clk 6.25 ns). g160-1
is the first layout of both levels at 6.25 ns, release 2.1's flow on the folded
RTL at LOG_DEPTH 13; its top failed the sign-off's transition check
(``closure-3.0.rst``). g160-13 is the final flow at LOG_DEPTH 13, laid out to
choose the depth. The rel-3.0 rows are the first release run of release 3.0 at
LOG_DEPTH 14, which failed only the stricter antenna deck's bad input, and the
rel-3.0b rows the release run that signs it off, on the same layout
(``rel-3.0.rst``); at 140 MHz their sign-off setup is +0.358 ns in the
partition and +1.169 ns at the top, and hold is the same.
The rel-3.1 rows are the release run of release 3.1, with the partition's
Metal5 straps and the bounded answers owed (``rel-3.1.rst``), also at
160 MHz; at 140 MHz their sign-off setup is +0.653 ns in the partition (the
core reset's recovery) and +1.318 ns at the top, and hold is the same.

The top's utilization counts the four partitions as macros. The sign-off rows
come from the whole runs of the sign-off command, which extracts its own
parasitics; the others come from the flow's reports on its own extraction or
estimates. Up to part-2 and top-3, overflow at global routing was left to the
detailed router; from part-3 and top-4 the partition's global route has none
and the top's 14 tracks are single tracks beside the strap vias (``top-4.rst``).
The ``e`` rows ran the ECO stage on the sources of part-2 and top-3 and gave
the same layouts byte for byte. At part-3's routing the wclk output
``ws_sym[11]`` held at exactly 0 ps, which its ECO stage repaired.

The eco-1.1 rows are release 1.1, the ECO on release 1.0's routed databases
(``eco-1.1.rst``, with the partition's step in ``eco-part-1.rst`` and the bench
patches in ``eco-bench.rst``). The top's ECO step changed nothing. The
rel-1.1 rows are the release run of release 1.1, one ``make signoff`` in a
clean checkout of commit bd772cb (``rel-1.1.rst``): release 1.0's two
configurations (``sign-off``) and the ECO's (``ECO s-o``), with the same
figures as rel-1.0 and eco-1.1.

The eco-1.2 rows are release 1.2, the top's ECO on release 1.1's routed
databases (``eco-1.2.rst``), built in the working folder from the sources of
commit 4a8e9d7. The partition is release 1.1's, carried over. In its sign-off
runs the partition's configuration failed only its start fault, mended in
commit ecb993b, and the top's only ``levels``, which waits for the partition's
pass.

The rel-1.2 rows are the release run of release 1.2 (``rel-1.2.rst``): one
``make signoff`` in a clean checkout of commit 17baa50 gave release 1.0's and
release 1.1's configurations (``sign-off``, ``ECO s-o``), and, after a make
fault stopped release 1.2's partition check, release 1.2's two configurations
(``1.2 s-o``) ran on the same build at commit 217d415.

The rel-1.2b rows are the release run that signs off release 1.2
(``rel-1.2b.rst``): one ``make signoff`` in a clean checkout of commit 07cc3c1
gave all six configurations with the same layouts and figures as rel-1.2.

The rows from base-2.0 on are release 2.0's layout runs, each a whole layout of
both levels in a scratch build, with the ECO stage's figures
(``derivative-2.0.rst``): base-2.0 is release 1.2's flow on the folded RTL at
LOG_DEPTH 16; trees-1 and trees-2 plan the fan-out; dens-0.5 places the
partition at a density of 0.5 (the top as trees-2); depth-12, depth-16 and
depth-13 measure the log depth (depth-16's partition is dens-0.5's, and
depth-14 is in the record only); untimed places without timed repair; outline
turns the FIFOs and narrows the partition to 750 um; cfg mends the
configuration drive (the top alone). Overflow is the global
router's last count of tracks over capacity, on edges that all had tracks to
spare. The rel-2.0 rows are the first release run (``rel-2.0.rst``). The
rel-2.0b rows are the release run that signs off release 2.0 (``rel-2.0b.rst``):
one ``make signoff`` in a clean checkout of commit e317730 gave the same
layouts, byte for byte, and the same figures as rel-2.0, and adds the
equivalence proof of the partition's routed netlist.
The eco-2.1 row is release 2.1's metal-only ECO of the top in the working
build (``eco-2.1.rst``), from the metal step's report; its overflow is that
of the global routes of the 20 changed nets, and the top's other wires are
release 2.0's, whose global routing left 9 tracks over. The rel-2.1 rows are
the release run that signs off release 2.1 (``rel-2.1.rst``), one ``make
signoff`` in a clean checkout of commit 5521db1; its partition is release
2.0's, byte for byte.

Release 1.2's bench at every accepted log depth, ``make eco12-depths`` on
release 1.2's patched tree (run eco-1.2, commit c1e6279, 283 s). Each depth ran
the thirteen runs at seed 1, ``set_wrap`` with seeds 1 to 4 and the five
stop-restart seeds; the counts add those of every run:

========= ====== ====== ======= ===== ===== ======= ============ ===============================
LOG_DEPTH Passed Failed Passes  Fails Aged  Skipped Write errors Aged past the log (aging;
                                                                 set_wrap seeds 1 to 4)
========= ====== ====== ======= ===== ===== ======= ============ ===============================
12        22     0      119,144 3,726 1,032 1,873   27           180; 145, 144, 145, 146
16        22     0      119,747 3,686 775   2,095   24           116; 96, 96, 97, 98
24        22     0      120,055 3,846 774   2,134   33           116; 96, 96, 96, 98
========= ====== ====== ======= ===== ===== ======= ============ ===============================

On release 1.1's RTL and bench with the distances derived (*Log depth runs*,
``eco-depths.rst``), LOG_DEPTH 12 failed three of its 22 runs (``set_wrap``
seeds 1, 2 and 4); release 1.2 mends them.

Records:

- ``part-1.rst``: the first placement of the partition and the registered
  handshake that followed.
- ``part-2.rst``: the partition to routing and its first whole sign-off run.
- ``top-2.rst``: the top's timing in synthesis, its routing and its whole run,
  and top-3, the layout that followed.
- ``part-3.rst``: the shared route procedures and the ECO stage, and the
  partition's side channels at the cause of its overflow.
- ``top-4.rst``: the top's SRAMs at the ends of the strip.
- ``release-1.0.rst``: the release run and the ``--release`` runs.
- ``eco-part-1.rst``, ``eco-bench.rst`` and ``eco-1.1.rst``: release 1.1.
- ``rel-1.1.rst``: the release run of release 1.1 and its ``--release`` runs.
- ``eco-1.2.rst``: release 1.2, its failing case, the top's ECO step and its
  frozen table.
- ``rel-1.2.rst``: the first release run of release 1.2, stopped on a make
  fault.
- ``rel-1.2b.rst``: the release run that signs off release 1.2.
- *Log depth runs*: the release bench at LOG_DEPTH 12, 16 and 24.
- ``derivative-2.0.rst``: release 2.0's layout runs, the planned fan-out, the
  log depth, the reset removal against 5 ns and the outline.
- ``census-2.0.rst``: the cells of both levels by stage and class, before and
  after.
- ``rel-2.0.rst``: the first release run of release 2.0, its ``--release``
  runs, and the partition's equivalence proof run after it.
- ``rel-2.0b.rst``: the release run that signs off release 2.0, and its
  ``--release`` runs.
- ``eco-2.1.rst``: release 2.1's clear register as a metal-only ECO: the
  cone, its mapping onto spares, the groups, layers, wires and new paths.
- ``rel-2.1.rst``: the release run that signs off release 2.1, and its
  ``--release`` run.
- ``closure-3.0.rst``: the 160 MHz layout's closure by violation class:
  transition, hold in shift, reset recovery and antenna diodes.
- ``rel-3.0.rst``: the two release runs of release 3.0 at both grades, the
  second of which signs it off, and their ``--release`` runs.
- ``rel-3.1.rst``: the release run of release 3.1 at both grades, its
  ``--release`` runs, and the sign-off failures of the new layout that changed
  the flow before it.

part-2 and top-3 are built from the sources of commit 58d5d4d, part-3 and
top-4 from commit 62882da, and the release run rel-1.0 from commit 87ccd6d,
whose sign-off figures are those of part-3s and top-4s.
rel-1.0 gave SIGNOFF PASS on both levels (``signoff/reports/cqp_part.txt``,
``signoff/reports/cqp_top.txt``), and ``release-1.0.rst`` records it.
