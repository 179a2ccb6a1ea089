# ---------------------------------------------------------------------------
# eco_equiv_kc_bank_flag_mismatch_inverted.py : FLAG_MISMATCH decode inverted
# ---------------------------------------------------------------------------
# python3 eco_equiv_kc_bank_flag_mismatch_inverted.py IN.v OUT.v
# The gate that decides FLAG_MISMATCH (eco1_flag_mismatch, a NOR3) becomes
# an OR3, so every other result takes code 6 and a found entry with the
# flag missed does not. The equivalence check must not pass the edited
# netlist.

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
text, count = re.subn(r"\bNOR3x1(_ASAP7_75t_\w+\s+eco1_flag_mismatch\s*\()", r"OR3x1\1", text)
if count != 1:
    sys.exit(f"{count} NOR3 cells named eco1_flag_mismatch, not 1")
open(target, "w").write(text)
