.. ---------------------------------------------------------------------------
.. 2026-12-25-signoff-all-levels.rst : sign-off of every level and own checks
.. ---------------------------------------------------------------------------

Sign-off of every level and the project's own checks
====================================================

The key bank, the lookup/replay partition and the top were each signed off
whole on the build of commit b58287d, the partitions first, with the top
taking them as hardened blocks by their final views and GDS. Every level
ended SIGNOFF PASS. The project's own checks (``make own-checks``) then ran
on the same layouts and passed, with two listed misses.

1. Verdicts
-----------

The verdicts and main figures are given in the following table. The
excerpts of each report are in ``runs/signoff-kc_bank.txt``,
``runs/signoff-kc_lookup.txt`` and ``runs/signoff-kc_slice.txt``.

=========  ==========  =========  =========  ========  ========  =========
Level      Verdict     Setup SS   Hold FF    IR drop   Power     Checks
=========  ==========  =========  =========  ========  ========  =========
kc_bank    PASS        +36.4 ps   +13.8 ps   0.25%     51.7 mW   27 passed
kc_lookup  PASS        +47.0 ps   +3.7 ps    0.10%     4.5 mW    27 passed
kc_slice   PASS        +38.2 ps   +13.7 ps   1.75%     84.2 mW   30 passed
=========  ==========  =========  =========  ========  ========  =========

The top's power counts each partition at the specified basis for the drop
(2 mW for each single-port and 3 mW for each 1R1W macro, with the
partition's own cells). The bank's own run counts its macros by their
Liberty power as well, which is why it reads 51.7 mW; the top's drop with
that figure for every bank was not measured.

2. What the last runs mended
----------------------------

The top's gate simulation failed four runs on both netlists until the bench
drove every DUT input from module-level code (record Top level, first whole
sign-off runs, section 3). The partitions' own runs needed only the pending
list cut to what still failed, and the lookup/replay partition a rebuild
without its unread group bit.

3. Own checks
-------------

The own checks gave these figures:

::

    PASS  kc_slice   flat_setup/func/slow           WNS 33.2 ps, TNS 0.0 ps between registers and macros
    PASS  kc_slice   flat_hold/func/fast            WNS 11.5 ps, TNS 0.0 ps between registers and macros
    INFO  kc_slice   flat_all_hold/func/fast        WNS -11.9 ps, TNS -799.2 ps, port paths included
    INFO  kc_slice   skew/clk/func/slow             level means 258.2 to 331.2 ps (73.1 apart), all registers 239.4 to 341.8 ps (102.5)
    PASS  kc_slice   chains_cover                   1573 of 1573 scan flip-flops on the chains, 1573 once
    OPEN  kc_slice   instances                      50513 placed instances at all levels, banks four times, against about 111000 (-54.5%, within 10%); listed as kc_slice_instances
    OPEN  kc_bank    density                        0.279 after global placement, against the plan's 0.46 (within 0.015); listed as kc_bank_density
    PASS  kc_slice   ir_drop                        1.751% worst rail, share at most 2.5%

All 27 chains shift a pattern through in exactly their traced length, no
control output is unknown after reset at any level, and the outline is 2:1
within a row with no channel over 11.88 um.

4. Not judged
-------------

Flat timing judges paths between registers and macros. Its port paths are
shown but not judged, because in a flat session the port budgets count from
the mean clock arrival over every register of the slice rather than over the
top's own; they read -11.9 ps of hold at FF there, against +13.7 ps in the
top's own run. In the shift mode 5,914 registers behind clock gates that case
analysis holds open get no arrival in the flat session. The three sign-off
runs were made on the build in place, not by one ``make signoff`` from a
clean checkout, and the DRC deck ran on 36 to 76 windows of each die, as the
command draws them. Macro timing rests on typical-only views.
