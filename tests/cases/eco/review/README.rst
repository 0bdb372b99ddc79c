..
   ===========================================================================
   README.rst : cases of the release 1.2.1 mapping
   ===========================================================================

=====================================
Release 1.2.1 mapping cases
=====================================

1 Design under test
===================

Release 1.2.1 holds ``STALLS`` at 65,535. The patch ``eco/stalls_hold.patch``
changes the stall counter of ``vdec_config_copy``, and ``eco/stalls_hold.map``
connects spare cells of the routed 1.2 top to make the same change in metal.
These cases take the counter's cone out of the routed 1.2 netlist
(``6_final.v``), apply a mapping to it and judge the result against the
patched RTL, the placement and the sign-off goals. Nothing here writes into
``build/cluster`` or ``build/signoff``.

``cone_model.py`` writes the cone as Verilog: the 16 count flops,
``low_full``, the 16 snapshot bits of ``copy_status`` and the four clock gates
``clockgate$_405`` to ``$_408``, with every cell's function taken from the
kit's Liberty. A flop loads when its gate's enable is high, since
``scan_en`` is low in functional mode. ``rtl_counter.py`` cuts the counter out
of ``vdec_config_copy.sv`` with a free load for the snapshot.

2 Commands
==========

Each case runs with one command from the repository root, on core 11 by
default (``CPUS``), and writes to ``WORK`` (default ``build/eco_review``).
``MAP`` selects the mapping, by default ``eco/stalls_hold.map``.

==========================================================  ================================================  =============================
Command                                                     Case                                              Outcome on a sound mapping
==========================================================  ================================================  =============================
``make -C tests/cases/eco/review sim``                      cone against RTL from reset, 209,607 cycles,      passes
                                                            through 65,535 and held, snapshots on the
                                                            holding edge, gates shut when idle
``make -C tests/cases/eco/review formal``                   next state of cone and RTL from any common        passes
                                                            state, reachable or not, and the idle rule
``make -C tests/cases/eco/review structure``                pins, ties, unloaded outputs, clock and scan      passes
                                                            pins, frozen layers, reach and rerouted nets
``make -C tests/cases/eco/review timing``                   setup at SS and hold at FF of the ends that the   passes
                                                            mapped nets reach
``make -C tests/cases/eco/review bad``                      the 1.2 cone and the bad mappings below           passes when every bad case
                                                                                                              fails as listed
``make -C tests/cases/eco/review claim``                    a full count reloads its own value in every       fails (section 4)
                                                            state, as the patch's comment says
==========================================================  ================================================  =============================

The simulation uses ``tools/simulate.sh``, the timing cases the layout tool's
shell through ``tools/timing_shell.sh``, and the formal cases SymbiYosys with
Yices.

3 Cases that must fail
======================

The target ``bad`` runs the inputs below and requires each result. The 1.2
cone against the 1.2 counter shows that the cone is read correctly in every
state.

=============================  =================================================  ==========================================
Input                          Fault                                              Required result
=============================  =================================================  ==========================================
no mapping, 1.2 counter        none (release 1.2 against itself)                  simulation and proof pass
no mapping, patched counter    the count wraps                                    ``cone stalls 0000, expected ffff``
``bad_low_byte_wraps.map``     hold on the high byte only                         ``cone stalls ff00, expected ffff``, proof
                                                                                  fails
``bad_tied_input.map``         AOI21 input A2 left on the tie net                 ``spare_38_aoi21/A2 is left on the tie
                                                                                  net``, and the count wraps to 0xFF00
``bad_unloaded_output.map``    a spare inverter that drives nothing               ``spare_39_inv0/Y drives nothing``
``bad_unreachable.map``        high carry without bit 0, equal from reset only    simulation passes, proof fails
``far_groups.map``             full carried about 250 um to the output            worst setup forecast below 0, 24 nets
                               register's NOR2 and back                           against the bound of 19
``dont_touch.tcl``             a spare pin taken off its tie net while locked     ``ODB-0370``
=============================  =================================================  ==========================================

4 Method and limits
===================

The mapped nets have no extracted parasitics. ``eco_timing.tcl`` therefore
estimates every net from placement before and after the mapping and adds the
change to the slack that the 1.2 extraction (``6_final.spef``) gives at the
same end. The figure is a forecast for the routed ECO, which sign-off's
extraction replaces. Ends without a 1.2 path take the estimate alone.

The proof starts both counters in one arbitrary state and compares the state
one cycle later, which covers every state the flops can hold. The claim case
finds that the patched RTL changes ``low_full`` from a full count in a state
that no reset reaches (count 0xFF01 with ``low_full`` set), and holds in
every state that reset reaches. The patch's comment and section 14.1 of the
specification say that a full count reloads its own value in every state.

The bad mappings were written against the patch with SHA-256 ``82f170f3``
and the mapping ``b19b75c0``. A later change of the counter's RTL can change
which of them fail.
