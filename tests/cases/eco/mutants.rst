..
   ===========================================================================
   mutants.rst : hand-made mutants of the STALLS hold
   ===========================================================================

=================================
Mutants of the STALLS hold
=================================

1 Mutants
=========

The hold of release 1.2.1 changes a few lines of ``rtl/vdec_config_copy.sv``
in the patched copy under ``build/eco/src`` (Specification, section 14.1).
Each mutant in ``mutants.txt`` replaces some of these lines, as a wrong hold
could be written. ``run_mutants.py`` applies each one to a copy of the
patched RTL and runs the patched testbench on it in the simulator, through
``tools/simulate.sh``, with the runs of ``designs/vdec_cluster_eco.json``.
The run ``+test=stalls`` comes first. A mutant listed as killed stops at its
first failing run, and one listed as equivalent must pass every run. With
``--all`` every run is made on every mutant.

The script fails when a mutant's verdict differs from its listing, when the
patched RTL fails ``+test=stalls``, when a mutant's lines do not stand exactly
once in the patched file, and when the bench never starts (a mutant that does
not build kills nothing). A hung run counts as a kill, as in sign-off.

2 Results
=========

The verdicts below come from
``python3 tests/cases/eco/run_mutants.py --all``, run on commit ``a3d03e7``
with ``eco/stalls_hold.patch`` of release 1.2.1 applied by ``make eco-source``
(16 mutants and the patched RTL's 12 runs in 109 s on three cores). The first check is the first
``BENCH FAIL`` of ``+test=stalls``, and the other runs are those that also
fail.

===================  ==========================================  ==========  ============================================  ========================
Mutant               Change                                      Verdict     First check that fails (``+test=stalls``)     Other runs that fail
===================  ==========================================  ==========  ============================================  ========================
``no_gate``          ``!stalls_full`` dropped from the low       killed      STALLS 2,503 while held, 2,500 past the hold  none
                     byte's carry in and the high byte's
``low_ungated``      low byte adds 1 when full, so the held      killed      STALLS 65,479 while held                      none
                     count wraps to 0xFF00
``high_ungated``     high byte takes its carry when full         killed      STALLS 2,758 while held                       none
``carry_inverted``   low byte adds ``stalls_full``               killed      STALLS 0 after random backpressure            backpressure, core_reset
``full_or_low``      first ``&&`` of ``stalls_full`` to ``||``   killed      STALLS 255 after the stall stretches          backpressure
``full_or_high``     second ``&&`` of ``stalls_full`` to ``||``  killed      STALLS 255 after the stall stretches          backpressure
``high_any``         ``&stalls[15:8]`` to ``|stalls[15:8]``      killed      STALLS 511 after the stall stretches          backpressure
``high_upper7``      ``&stalls[15:8]`` to ``&stalls[15:9]``      killed      STALLS 65,279 in the copy aimed at 65,535     none
``high_lower7``      ``&stalls[15:8]`` to ``&stalls[14:8]``      killed      STALLS 32,767 in the copy 700 below the hold  none
``full_fe``          full from ``stalls[7:0] == 8'hFE`` and      killed      STALLS 65,534 while held                      none
                     the high byte
``full_late``        ``stalls_full`` registered, so the hold     killed      STALLS 2,502 while held                       none
                     comes one stall late
``low_full_unheld``  ``low_full`` loaded as in 1.2, from         killed      STALLS 65,469 while held                      none
                     ``stalls[7:0] == 8'hFE``
``low_full_early``   ``low_full`` from ``low_next == 8'hFE``     killed      STALLS 7,167 at a full low byte, idle         none
``low_compare``      ``low_full`` to ``stalls[7:0] == 8'hFF``    equivalent  every run passes                              none
                     in ``stalls_full``
``bit0_dropped``     ``stalls[0]`` dropped from ``stalls_full``  equivalent  every run passes                              none
``full_compare``     ``stalls_full`` as ``stalls == 16'hFFFF``   equivalent  every run passes                              none
===================  ==========================================  ==========  ============================================  ========================

3 Equivalent mutants
====================

``low_full`` is high exactly when the low byte is 0xFF in every cycle from
reset on (Specification, section 14.1). A compare of the low byte with 0xFF,
or of the whole count with 0xFFFF, therefore gives the same ``stalls_full``
in every reachable state, and so does the term without bit 0, which the flag
implies. No run can kill these three. They stay in the list as equivalent,
so that a bench which fails them is reported as wrong.

4 Bad input
===========

``mutants_planted.txt`` lists ``bit0_dropped`` as killed.
``python3 tests/cases/eco/run_mutants.py --list tests/cases/eco/mutants_planted.txt``
ends with the line below and exits with 1.

.. code-block:: text

   run_mutants: FAIL: 1 of 1 mutants not as listed: bit0_dropped
