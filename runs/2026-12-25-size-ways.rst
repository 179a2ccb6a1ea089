.. ---------------------------------------------------------------------------
.. 2026-12-25-size-ways.rst : cell counts and the choice of WAYS
.. ---------------------------------------------------------------------------

Cell counts and the choice of WAYS
==================================

The cells were counted after the first synthesis and after placement of
every level at ``WAYS`` = 2, as the Puku-KC Specification, section 10,
requires. The figures come from the runs named in the last column of
``runs/runs.csv``.

1. Counts
---------

The counts of each level are listed below.

=========  ======  ================  ==========================  ====================
Level      Copies  First synthesis   Placed instances            Run record
=========  ======  ================  ==========================  ====================
kc_bank    4       3,970             6,090 (first placement),    kc_bank-place,
                                     7,139 (final)               kc_bank-final
kc_lookup  1       5,207             7,293 (first placement),    kc_lookup-place,
                                     9,550 (final)               kc_lookup-final
kc_slice   1       4,828             10,735 (placed, without     kc_slice-place
                                     the five partitions)
=========  ======  ================  ==========================  ====================

The slice totals 48,841 placed instances with four banks at their final
count, against the customer's estimate of about 111,000, and 24 macros.

2. Choice
---------

The error of each value is the sum of the relative errors of the instance
and macro counts. At 2 it is 0.56 (0.56 + 0). The values 1 and 3 were not
built: scaling the bank by the share of its flip-flops that belong to one
way (291 of 1,247) gives about 42,200 and 55,500 placed instances, and errors
of 1.12 and 1.00, because each misses the macro count by half. ``WAYS``
stays at 2.

3. Consequence
--------------

The design is far smaller than estimated, because the specified function
needs about 4,000 cells per bank rather than 20,000. No logic is added to
reach a size. The size miss is listed as ``kc_slice_instances`` in the
pending list, and the planned sizes in the specification were corrected to
the measured counts. The bank's outline is set by its macro row and by the
2:1 top outline, which leaves its placement density near 0.28 (record
kc_bank-height).
