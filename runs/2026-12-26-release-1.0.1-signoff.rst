.. ---------------------------------------------------------------------------
.. 2026-12-26-release-1.0.1-signoff.rst : sign-off of release 1.0.1
.. ---------------------------------------------------------------------------

Release 1.0.1 sign-off
======================

Release 1.0.1 was signed off by one ``make THREADS=12 signoff`` followed by
one ``make THREADS=12 handoff``, both from a clean checkout of commit
f7a70d5 with an empty build folder and the locked limits beside the
checkout, so that sign-off's lock check ran. The run rebuilt the three
levels to GDS, ran sign-off at each, built the three late-change
configurations with their proofs, counts and scan shifts and signed them
off, wrote the hand-off views of both revisions and ran the project's own
checks. ``make handoff`` then wrote the views again and ran the model check.
The final DEF and netlist of every level and configuration equal those of
release 1.0, byte for byte.

1. Verdicts
-----------

The verdicts are given in the following table. Excerpts of each sign-off
run are in the files ``signoff-NAME.txt``.

==============  ====================  ======================================
Configuration   Verdict               Figures
==============  ====================  ======================================
kc_bank         PASS, 29 checks       setup +56.2 ps, hold +13.1 ps
kc_lookup       PASS, 28 checks       setup +49.7 ps, hold +11.5 ps
kc_slice        PASS, 30 checks       setup +66.5 ps, hold +13.0 ps
kc_bank-eco1    PASS, 30 checks       setup +56.2 ps, hold +13.1 ps
kc_slice-eco12  PASS, 31 checks       setup +66.3 ps, hold +12.0 ps
kc_slice-eco2   PASS, 31 checks       setup +66.3 ps, hold +12.0 ps
own checks      pass                  flat timing, scan shift of every
                                      configuration, four-state reset
                                      check, model check, targets
hand-off        pass                  29 files of each revision, model
                                      check again
==============  ====================  ======================================

Every configuration passed in this one run, so no verdict rests on a
repeated run as in release 1.0.

2. Timing models
----------------

``make model-check`` compared each handed-off timing model with the layout
that it was written from (Puku-KC Specification, section 9.5). The worst
optimism of each model over the three corners, model slack less layout
slack at one port, is at most +0.9 ps, against the 2 ps that a model may
be optimistic. The worst difference of each model at each corner, in ps, is
given in the following table as the model check of ``make handoff`` wrote
it (``build/checks/model_check/report.txt``).

========  =========  =======  ==========================  ==========================  ======================  =====================
Revision  Model      Corner   Input setup                 Input hold                  Clock to output, max    Clock to output, min
========  =========  =======  ==========================  ==========================  ======================  =====================
base      kc_bank    slow     +0.1 wb_word[12]            +0.1 wb_word[49]            -0.0 res_counter[28]    +0.1 res_counter[50]
base      kc_bank    typical  +0.0 req_addr[27]           +0.2 wb_word[35]            +0.1 res_counter[25]    +0.1 res_way_valid[1]
base      kc_bank    fast     +0.1 wb_word[49]            +0.3 wb_way[0]              +0.1 res_counter[28]    +0.0 res_counter[46]
base      kc_lookup  slow     +0.2 bank_res_bucket[24]    +0.1 scan_in[4]             -0.3 wb_word[106]       +0.1 wb_word[176]
base      kc_lookup  typical  +0.1 bank_res_counter[206]  +0.1 bank_res_counter[190]  -0.1 wb_way[3]          +0.1 prb_bucket[15]
base      kc_lookup  fast     +0.1 bank_res_counter[206]  +0.1 scan_in[1]             -0.1 prb_way_valid[4]   +0.1 wb_word[51]
base      kc_slice   slow     +0.8 scan_in[21]            +0.1 scan_en                +0.2 ring_out_data[6]   +0.7 scan_out[17]
base      kc_slice   typical  +0.8 scan_in[16]            +0.1 ring_in_data[12]       +0.2 ring_out_data[13]  +0.7 scan_out[16]
base      kc_slice   fast     +0.8 scan_in[21]            +0.1 lkp_req_pn[38]         +0.1 ring_out_data[6]   +0.7 scan_out[17]
eco       kc_bank    slow     +0.1 wb_word[12]            +0.2 wb_word[49]            -0.0 res_counter[28]    +0.1 scan_out[0]
eco       kc_bank    typical  +0.1 scan_in[3]             +0.2 wb_word[35]            +0.1 res_counter[25]    +0.1 res_counter[50]
eco       kc_bank    fast     +0.1 wb_word[49]            +0.3 wb_way[0]              +0.1 res_counter[65]    +0.0 res_counter[60]
eco       kc_slice   slow     +0.9 scan_in[21]            +0.1 scan_en                +0.1 ring_out_data[6]   +0.7 scan_out[17]
eco       kc_slice   typical  +0.8 scan_in[16]            +0.1 ring_in_data[12]       +0.2 ring_out_data[6]   +0.7 scan_out[16]
eco       kc_slice   fast     +0.8 scan_in[21]            +0.1 lkp_req_pn[21]         +0.2 ring_out_data[1]   +0.7 scan_out[20]
========  =========  =======  ==========================  ==========================  ======================  =====================


The slice's figures come from its scan ports, whose partition pins the
slice model sees as lumped loads. Before the nets across partition edges
were joined in the layout's timing, the same comparison read up to 33 ps of
optimism at ``scan_out[20]`` and ``scan_in[19]``, which was a fault of the
reference and not of the model. The reset ports were judged with the
slice's reset bounds lifted on both sides, where the model is 5.0 ps
(``rst_n``) and 4.2 ps (``ring_rst_n``) pessimistic. With the bounds in
place only in the layout, the model reads 202.1 ps and 58.1 ps later than
the layout at the slow corner, which the chip's own bounds take up
(Puku-KC Integration Notes, section 2). The three bad cases failed:

::

    FAIL late/base/slow worst +19.6 ps at res_valid          (an output arc 10% faster)
    FAIL setup/base/slow worst +20.0 ps at req_valid         (a setup 20 ps shorter)
    FAIL arcs/base/slow ... req_sel hold (layout only)        (a hold arc removed)

3. Flat timing with joined nets
-------------------------------

The timer keeps one parasitic network for each net, under the top net. The
partitions' SPEF, read with ``-path``, added the partition side of every
net across a partition edge to that network, and the top's SPEF, read
after, replaced it with the top's wire alone. The check had reported 1,475
such drivers as timed with their own level's wire, but 1,035 of the 1,479
nets were timed with no wire at all, and the rest with the top's wire.
Each such net is now written as one network with the wire of every level,
joined at the partition pin, and read last. Reading the top first would
also join them, but the reader then drops the coupling capacitance at a
partition's port nodes, up to 0.12 fF of a 2.53 fF net. The change of slack
is given in the following table.

==========  ======================  ======================  ================================
Run         Setup WNS, unjoined     Hold WNS, unjoined      Worst endpoint change
==========  ======================  ======================  ================================
func slow   41.99 ps (42.04 ps)     33.04 ps (33.04 ps)     setup -59.0 ps, hold -24.6 ps
func fast   168.22 ps (168.22 ps)   11.97 ps (11.97 ps)     setup -30.6 ps, hold -14.7 ps
==========  ======================  ======================  ================================

The shift mode gives the same changes. The worst setup change falls on
``u_iface.mid_key_addr_q[10]``, which keeps 380.3 ps, and the worst hold
change on a scan link into ``u_lookup``, which keeps 25.4 ps at the fast
corner. The clock entry nets of the partitions now carry their wire too, so
the lookup/replay partition's mean flat latency rose from 264.2 to 289.7 ps
at the slow corner, and the level means now lie 42.9 ps apart.

4. Scan shift and proofs of the late changes
--------------------------------------------

Each late-change configuration shifted its chains through its own
netlists, and each new scan flip-flop carried a ``scan_in`` bit that
differs from its neighbours to exactly its place: 5 of 5 in the ECO 1 bank,
22 of 22 in the ECO revision's top (five in each of the four ECO 1 banks
and two of the top) and 2 of 2 in ``kc_slice-eco2``. The four new
synchroniser stages of ECO 2 are plain flip-flops off the chains. The five
bad cases of the scan shift and the four of the equivalence proofs failed:

::

    bad case tests/cases/eco_equiv_kc_bank_flag_mismatch_inverted.py fails: NOT-EQUIVALENT, first at output res_code[1]
    bad case tests/cases/eco_equiv_kc_slice_multi_hit_inverted.py fails: NOT-EQUIVALENT, first at output ring_out_data[0]
    FAIL  kc_slice   new/u_install.multi_hit_q      scan flip-flop (SDFHx1_ASAP7_75t_L) on no chain

5. Not run or open
------------------

The timing models were compared at one slew and load point of each table,
in the functional mode only. Sign-off's DRC drew its usual sample of
windows in this run, and the other seeds are recorded in the run record
DRC windows of both revisions. Macro timing rests on typical-only views with
a 10% derate.
