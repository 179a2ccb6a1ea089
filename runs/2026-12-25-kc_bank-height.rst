.. ---------------------------------------------------------------------------
.. 2026-12-25-kc_bank-height.rst : key bank at the height of the 2:1 outline
.. ---------------------------------------------------------------------------

Key bank at the height of the 2:1 top outline
=============================================

The key bank was floorplanned again at the height that the top outline
needs. The macro row sets the width, 104.004 um, and the 2:1 outline with
11.88 um channels sets the die height to 48.33 um, which is 179 rows with
the two-row margin on each side. The floorplan no longer sizes the core from
the plan's 46% density. It takes the die height from the level's settings
and reports the density that follows.

1. Figures
----------

The figures of the run to detailed placement are listed below, beside those
of the first run at the plan's density. Density is the plan's: standard cells
with taps over core area less macro area.

==========  =============  ==============
Figure      35.37 um core  47.25 um core
==========  =============  ==============
die         104.0 x 36.45  104.0 x 48.33
floorplan   0.462          0.276
gplace      0.470          0.281
place       0.489          0.293
place WNS   62.5 ps        59.7 ps
place hold  16.6 ps        17.1 ps
instances   6,090          6,262
==========  =============  ==============

The floorplan prints its own estimate of the density:

::

    floorplan: core 102.924 x 47.250 um, cells 837.0 um2, macros 1845.9 um2, density 0.277 (plan 0.46)

2. Density as an open miss
--------------------------

The floorplan check still compares the density with the plan's 46% and
fails it. The miss is listed in ``signoff/pending`` under the key
``kc_bank_density`` with its figure and cause, and the check prints a listed
miss as open without failing:

::

    OPEN  density                0.281 against the plan's 0.46 (within 0.015); listed as kc_bank_density

A listed key whose item passes fails the check, so that the row is removed
once the density is met. The new bad case
``check_floorplan_kc_bank_density_unlisted.tcl`` reads an empty list and must
fail on the density, which it does. The other three bad cases fail as before.

3. Top-level registers
----------------------

Synthesis already kept registers that are equal to others in every level.
A synthesis of the top from the present RTL, run apart from the build,
keeps the four bank copies of every fan-out register (192 bits of
``u_iface.bank_addr_q``, four ``bank_rst_n_q``), the lookup copy, the stage
11 and 12 response registers and the 283 register bits of ``u_ring_sync``,
``core_level_q`` among them. The synthesis script now says why that setting
is needed. The netlists are unchanged.

4. Not run
----------

The run went to detailed placement only. Later runs to the final layout
moved the result-edge pins and changed the supply grid (see the run record
of the final layout), so the placed figures of the present build differ
from the table above.
