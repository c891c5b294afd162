..
   ---------------------------------------------------------------------------
   synthesis_lanes.rst    First synthesis and the lane count
   ---------------------------------------------------------------------------

================================
Run ``trial``: first synthesis
================================

The first ORFS synthesis of the full RTL at ``LANES`` = 4 ran at the slow corner
with an empty adder map, ``-noabc`` and LVT, RVT and SLVT cells
(``make -C flow synth VARIANT=trial``, 7.5 minutes on four threads). Its
statistics report gave these lines::

   103372 3.39E+04 cells
   Chip area for module '\rpe': 33866.605560

The count includes the 22 macros. It is twice the planned 50,000 cells. The
arithmetic operators are far larger than the plan's estimate of 500 to 900
cells each. In a separate synthesis of the units, one 16 x 16 operator had
about 1,800 cells and one 31 x 31 squarer about 6,000. The correlator, with two
complex products and four squarers, came to about 27,000 cells, against the
7,000 of the plan.

The lanes are the only part that the size parameter changes. Each lane holds one
complex product, its accumulators and its selects, about 5,000 cells. The
specification asks for the lane count of 2, 4 or 8 that comes nearest 50,000
cells. The table below gives the counts.

=======  ===============================  ==============================
LANES    Cells (synthesized, incl. 22     Source
         macros)
=======  ===============================  ==============================
2        93,291                           run ``lanes2``
4        103,372                          run ``trial``
8        about 123,500                    estimated, four lanes more
=======  ===============================  ==============================

``LANES`` = 2 is therefore set in ``rtl/rpe_pkg.sv``. The grid pass then takes
131,072 cycles plus overhead, and the bench measured 132,150 cycles from
``slot_start`` to the last beat, 1,078 cycles above 262,144 / ``LANES``, within
the 2,000-cycle allowance. All three counts stay within the sign-off size
limit of 1.5 times 100,000 cells.

Not checked in this run: timing, which the synthesis report does not give.
