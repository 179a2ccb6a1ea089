# ---------------------------------------------------------------------------
# kc_lookup.tcl : kc_lookup settings of the 1.3 GHz grade
# ---------------------------------------------------------------------------

# The partition takes the release's settings. Synthesis and repair at the
# grade's constraints closed it (run record 1.3 GHz grade, trial and
# closure).
