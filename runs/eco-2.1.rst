eco-2.1: the clear register as a metal-only ECO of release 2.0's routed top
===========================================================================

Release 2.1 adds the write-only clear register at 0x05 (*Interface*,
"Configuration registers"). Run eco-2.1 made it on the routed top of release
2.0 as make rebuilds it, with the partition and every cell of the top as
released, fill included. It ran in the working build on the tree of commits
ab7fdae to bcc17d1; the release run rel-2.1 (``rel-2.1.rst``) then rebuilt all
of it in a clean checkout, with the same layout.

Start
-----

``flow/release.sha256`` was written by ``make release-reference`` from the
build of release run rel-2.0b (a clean checkout of e317730), with the make
rule's inputs taken as they stood there (``-o`` on each view), and committed
alone (ab7fdae). The same views of rel-2.0's build and of a fresh working build
check equal to it. The ECO's first step, ``make eco-start``, checks the rebuilt
start against it before any step reads it::

    release_reference: 0 of the listed files differ or are missing

The patch, ``eco/rtl-2.1-clear.patch``, changes ``cqp_config.sv``,
``cqp_ingress.sv`` and ``cqp_top.sv`` only, none of which the partition
compiles. The register's address is a constant of ``cqp_config``. The patched
top, synthesized again against release 2.0's partition views, is the
sign-off's ``files.synth``, against which the equivalence check proves the
hand-mapped top register by register. Synthesis builds other cones afresh too
(15,893 cells, where release 2.0's synthesis has 15,948), so it serves only as
that reference, and none of its gates goes into the layout.

The cone and its mapping
------------------------

In release 2.0's routed top, the flag's D input is an o21ai behind an a221oi
(``u_ingress._2581_``), whose C1 input carries ``st_proto_err | write_error``
from a nand2b (net ``u_ingress._1261_``). The new term for C1 is::

    flag_term = (config_address == 0x05) ? st_proto_err & !(config_write & config_value[0])
                                         : u_ingress._1261_

Without ``config_write`` the old term is the flag alone, so the address decode
needs no write enable, and for any other address the old term is already
right. Seven spare cells carry it, mapped by hand in ``eco/clear-2.1.map``,
which names every pin:

==================== ============================================ ==============================
Spare                Function                                     Inputs
==================== ============================================ ==============================
spare_6_nor2_1       !a[3] & !a[1]                                config_address[3], [1]
spare_6_nand2_1      !(a[3:1] == 3'b010)                          the NOR2 above, config_address[2]
spare_6_nand2_2      !(a[7:4] == 0 & a[0])                        _1369_ (a[7:4] == 0), config_address[0]
spare_6_nor2_2       config_address == 0x05                       the two NAND2 above
spare_19_nand2_1     !(config_write & config_value[0])            config_write, config_value[0]
spare_6_mux2_1       st_proto_err & the NAND2 above               S and A0 the NAND2, A1 the flag
spare_6_mux2_2       flag_term                                    S the decode, A0 _1261_, A1 the MUX2 above
==================== ============================================ ==============================

``u_ingress._2581_/C1`` moves from ``u_ingress._1261_`` to the new term. The
mapping touches 20 nets: 7 new nets, 9 nets of release 2.0 that gain or lose a
pin (config_address[0] to [3], ``_1369_``, config_write, config_value[0], the
flag and ``_1261_``) and the 4 tie nets whose loads leave (``spare_6_high_0``
to ``_2`` and ``spare_19_high_0``). ``spare_6_high_0`` and ``spare_6_high_2``
now drive no input, and every tie cell stays.

Groups and distances
--------------------

The groups were chosen by the distance of their centre from the centre of the
cone's registers and gates. Group 6 stands inside the cone, 19 um away, and
holds two NAND2, two NOR2 and two MUX2. The function needs three NAND2, so the
third comes from the next group, 19, 193 um away (group 18 is 303 um away).
The metal step writes the distance from each used pin to every other pin of its
net (``7_metal.distances.rpt``):

==================== ============================================== ================
Spare                Farthest other pin of its nets                 Distance (um)
==================== ============================================== ================
spare_6_nor2_1       config_address[0]/SCD (config_address[3])      63.1
spare_6_nand2_1      config_address[2]/Q                            65.1
spare_6_nand2_2      place_desc[14]/SCD (config_address[0])         83.7
spare_6_nor2_2       spare_6_mux2_2/S                               28.2
spare_19_nand2_1     u_config._064_/B1 (config_value[0])            866.5
spare_6_mux2_1       output3371/A (st_proto_err)                    214.4
spare_6_mux2_2       u_ingress._2581_/C1                            73.3
==================== ============================================== ================

``spare_19_nand2_1`` is 208 um from config_value[0] and 216 um from
config_write; config_value[0] runs on to the configuration logic 480 to 870 um
away, which release 2.0 already wired.

The layout step
---------------

``flow/metal_eco.tcl`` is a step of its own (``make eco-metal-cqp_top``):

1. The route stage reads the released DEF and applies the mapping, refusing a
   spare whose pins the mapping does not all name, a name of the mapping that
   the database lacks, or a new net that does not carry the ``eco21_`` prefix.
2. Every other net becomes special wiring with its own shapes, so that the
   router cannot move it. A net that only gains pins keeps its released wires,
   and the router adds the branches. A net that loses pins is routed again,
   since its old wires would still reach the pin that left.
3. Global routes of the 20 nets on Metal2 and Metal3 (overflow 0), then the
   detailed router from Metal1 to Metal5.
4. ``scripts/splice_def.py`` takes the 20 nets' routes from the scratch DEF
   into the edited DEF, in which every other wire is the released one.
5. The final stage reads the spliced DEF, sets the spare marks and count again
   (a DEF holds neither), writes the database, netlist and extraction, reports
   the new nets, their paths and the distances, checks the routes
   (``detailed_route -check_only``) and runs the level check, whose spare part
   now checks each used spare against the mapping and every other spare as
   before. No cell is added, removed, moved or resized, and no repair runs.

The step's log::

    eco: 20 nets change pins: _0446_ _0589_ _0590_ _0591_ _0592_ _0776_ _1369_ eco21_address_0x05 ...
    eco: 20451 nets held as special wiring
    eco: routed on Metal1 to Metal5, guides on Metal2 Metal3
    eco: wires of the changed nets on Metal1 Metal2 Metal3 Metal4 Metal5 Via1_XY Via1_YY Via2_YX Via3_XY Via4_YX
    eco: 5 ends or pins that miss setup, hold or a limit
    check: constraints, macros, supplies and spare cells clean

The five ends are those of release 2.0's own last step (``eco: 5 ends or pins
left``), counted at a hold margin of 0 against the flow's extraction; sign-off
passes them. The final route check found 0 violations.

Layers and masks
----------------

The plan was Metal1 to Metal3 with Via1 and Via2: Metal1 for the spares' pins
and Metal2 and Metal3 for the wires. Four tries, each on the cause that the one
before showed, decided the layers:

=================================== =================================================== =================
Try                                 Result                                              Layers changed
=================================== =================================================== =================
Metal2 to Metal3, every changed     no access point for ``spare_6_mux2_1/X``, shut in   none (stopped)
net routed again                    by the held wires above it
Metal1 to Metal3, every changed     routed, but config_value[0] and the flag run on     Metal4, Metal5
net routed again                    Metal4 and Metal5 in release 2.0, and routing them  removed
                                    again took those wires away
Metal1 to Metal3, nets that only    the router rips up a net whose wires reach above    (same)
gain pins keep their wires          its top layer, so both were routed again
Metal1 to Metal5 with obstructions  5,933 violations left (held wires short to the       (same)
on Metal4 and Metal5 over the ECO's obstructions), and the two nets' Metal4 and
area, nets that only gain pins      Metal5 wires were routed again
keep their wires
Metal1 to Metal5, nets that only    routed; every released wire kept; branches of four  Metal1 to Metal5,
gain pins keep their wires,         nets on Metal4 and Metal5                           Via1 to Via4
guides on Metal2 and Metal3
=================================== =================================================== =================

The masks of release 2.1 are therefore Metal1 to Metal5 and Via1 to Via4.
TopVia1, TopMetal1, TopVia2, TopMetal2 and the grid are as released, and the
frozen check holds them. A router step that joins a new pin to an existing
net's lower wires would keep Metal4, Metal5, Via3 and Via4 too; it is listed
as an open point.

New nets by layer
-----------------

Centre-line lengths in um, read from the routed database by query
(``7_metal.wires.rpt``):

=============================== ======= ======= ======= ==== ====
Net                             Metal1  Metal2  Metal3  Via1 Via2
=============================== ======= ======= ======= ==== ====
eco21_address_3_1_zero          0       2.94    1.92    2    2
eco21_address_3_1_not_2         1.03    3.36    2.40    2    2
eco21_address_high_zero_odd_n   0.00    3.36    2.40    2    2
eco21_address_0x05              0.12    3.26    24.48   2    2
eco21_clear_n                   0       128.54  28.31   3    6
eco21_flag_kept                 0.37    0.64    3.36    2    2
eco21_flag_term                 0       46.34   25.93   2    2
=============================== ======= ======= ======= ==== ====

The new nets use no layer above Metal3. The branches on Metal4 and Metal5 are
those of config_value[0], config_address[1], config_write and the flag, which
kept all their released wires.

Timing of the new paths
-----------------------

``make eco-paths ECO_PATHS_SIGNOFF=build/signoff`` times the top flat with
the partitions, on the sign-off's extraction of both levels in release run
rel-2.1, and gives the worst path through each new net. Every such path ends
at the flag's D pin:

=============================== ============== ============== ============== ==============
Net                             Setup, slow    Hold, slow     Setup, fast    Hold, fast
=============================== ============== ============== ============== ==============
eco21_address_3_1_zero          +4.567 ns      +1.164 ns      +5.983 ns      +0.438 ns
eco21_address_3_1_not_2         +4.567 ns      +1.133 ns      +5.983 ns      +0.434 ns
eco21_address_high_zero_odd_n   +4.087 ns      +1.143 ns      +5.840 ns      +0.426 ns
eco21_address_0x05              +4.087 ns      +1.133 ns      +5.840 ns      +0.426 ns
eco21_clear_n                   +3.087 ns      +1.527 ns      +5.608 ns      +0.553 ns
eco21_flag_kept                 +3.087 ns      +1.412 ns      +5.608 ns      +0.501 ns
eco21_flag_term                 +3.087 ns      +1.133 ns      +5.608 ns      +0.426 ns
=============================== ============== ============== ============== ==============

The worst setup path starts at config_value[0] and runs through
``spare_19_nand2_1`` and both MUX2; the worst hold paths start at the address
registers. On the metal step's own extraction (``make eco-paths``) the worst
figures are +3.278 ns and +0.431 ns. Timing closed with the spares and their
wires alone at the first routed try, and no spare or route was changed for it.

Frozen figures
--------------

The sign-off's frozen check compares the final layout with release 2.0's routed
DEF written as a database (``make eco-frozen-start-cqp_top``). It keeps ports,
placement, base layers, clock tree, pins, pin order and outline, and holds
TopVia1, TopMetal1, TopVia2 and TopMetal2, with no ``except`` entry:

=================== ===== ====
Figure              Value Goal
=================== ===== ====
cells_added         0     0
cells_removed       0     0
cells_moved         0     0
cells_resized       0     0
nets_rerouted       20    20
=================== ===== ====

Before and after
----------------

Release 2.0's figures are from rel-2.0b, release 2.1's from the sign-off and
own checks of rel-2.1:

================================ ================ ==================================
Figure                           Release 2.0      Release 2.1
================================ ================ ==================================
placed cells (top)               20,538           20,538
spare cells used (top)           0                7 of 222
setup slack, slow (sign-off)     +1.019 ns        +1.019 ns, the same path
hold slack, fast (sign-off)      +0.083 ns        +0.083 ns, the same path
removal against 5 ns             +0.570, +0.611   +0.564, +0.621 ns (core_clk, wclk)
nets rerouted                    -                20
masks changed                    -                Metal1 to Metal5, Via1 to Via4
================================ ================ ==================================

What was not checked here
-------------------------

The metal step's timing is the router's extraction; sign-off judges the
layout on its own extraction (``rel-2.1.rst``). The distance of a group was
taken from the centre of the cone, not from each pin; the pin distances are
recorded above.
