..
   ===========================================================================
   size_parameter.rst : choice of VALUES_PER_CYCLE from first synthesis
   ===========================================================================

=====================================
Run record: choice of the size parameter
=====================================

The lane was synthesized at full size at SS with the project's synthesis
script, for every value of ``VALUES_PER_CYCLE`` that the requirements accept
above the planned one, with the RTL of commit ``37dd255``. Cell counts are the
synthesized netlist's, before scan, placement and repair. Slack is the
synthesis tool's estimate of the layout at 941 ps.

The counts at each value are listed below.

==================  ======  =========  ================  ===========  =====
VALUES_PER_CYCLE    Cells   Registers  Std-cell area     Est. slack   SLVT
==================  ======  =========  ================  ===========  =====
4                   20,231  5,054      6,470 um2         +4 ps        9.4%
5                   23,027  5,433      6,874 um2         +3 ps        8.8%
6                   26,693  5,812      7,345 um2         +2 ps        10.2%
==================  ======  =========  ================  ===========  =====

The plan sets the parameter to come nearest 25,000 cells per lane. The value
6 is 1,693 cells above, and 5 is 1,973 below, so ``VALUES_PER_CYCLE`` is set
to 6. In each case the worst path is the prefix sum of the delta unit, and the
margin hardly moves with the parameter. The top's own logic does not depend on
the parameter (47,112 cells at the first synthesis, against an estimate of
14,000). The RTL frozen at commit ``72ba974`` gives 29,433 cells at
synthesis (29,354 logic cells by sign-off's count), still about twice the
estimate; the specification's limits set 28,000, and sign-off's ``size``
check, which allows half as much again, passes.

At 6 a beat can give up to six values, but the bank writer still writes at
most four per cycle. The excess waits in the eight-value writer FIFO, and the
sustained rate stays at two values per cycle at the banks.
