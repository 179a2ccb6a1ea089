.. ---------------------------------------------------------------------------
.. 2026-12-25-mutants.rst : mutant draws and the survivors that remain
.. ---------------------------------------------------------------------------

Mutant draws and remaining survivors
====================================

The first mutant runs of the three configurations caught 21, 24 and 29 of
the 30 mutants drawn over all modules, so the slice and the bank missed the
bar of 26. The survivors showed where the bench was thin: single-bit errors
injected in only some banks, ways and slots; the corrected-error flag checked
only as "may be set" for counter words; key IDs and counter bits that some
slots never held; a reset bypass that no run used; and sweeps checked on a
few buckets. The bench was extended in those runs (``ecc``, ``resets_core``,
``matrix``, ``resets_min``, ``rekey``), and the specification was made
precise where a check needed it.

1. Catch counts
---------------

The counts before and after are given in the following table, from the whole
sign-off runs of record Sign-off of every level.

=========  ===============  ==============  ==================  =================
Level      All, before      All, after      Control, before     Control, after
=========  ===============  ==============  ==================  =================
kc_slice   21 of 30         29 of 30        16 of 20            18 of 20
kc_bank    24 of 30         28 of 30        19 of 20            20 of 20
kc_lookup  29 of 30         30 of 30        17 of 20            18 of 20
=========  ===============  ==============  ==================  =================

2. Survivors that no test at the ports reaches
-----------------------------------------------

Each remaining survivor is listed below with the reason. The design was not
changed for any of them.

* kc_bank 9 and 26 (``!sweeping`` in the read enables of ``kc_bank.sv``):
  a sweep runs only while the table is disabled or the core is in reset. The
  top then sends no read to the banks, INSERT and DELETE answer NOT_READY,
  promotions run only while enabled, and MATRIX waits for its bank's sweep.
  The guard keeps the bank's own rule that a sweep owns its ports.
* kc_slice 30 (tag bit 53 of bank 0, way 0, always inverted by the
  correction): bit 53 is the slot-0 group flag, which the base design stores
  and writes back but never compares or reads out.
* kc_slice 90 (the bank select also set for probes): a bank reads the select
  only together with the write and matrix operation codes.
* kc_slice 103 and kc_lookup 100 (a lost reset on ``pipe_lookup`` and on
  ``err_tag``): their inputs are held at 0 during reset, so they clear within
  a few cycles, well inside the minimum reset of 20 cycles.
* kc_lookup 101 (the stage-10 clock gate always open): it reloads only data
  registers whose valid bits are 0, which changes ``lkp_rsp_key_addr`` and
  ``lkp_rsp_tag`` only in cycles without a response, where the Puku-KC
  Interface, section 3, leaves them undefined.
