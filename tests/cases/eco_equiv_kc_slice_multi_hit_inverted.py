# ---------------------------------------------------------------------------
# eco_equiv_kc_slice_multi_hit_inverted.py : two-bank decode of the flag inverted
# ---------------------------------------------------------------------------
# python3 eco_equiv_kc_slice_multi_hit_inverted.py IN.v OUT.v
# The gate that finds two or more banks holding the address (eco2_seen, an
# AO21) becomes its inverting twin, so the flag is set when fewer than two
# banks hit. The equivalence check must not pass the edited netlist.

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
text, count = re.subn(r"\bAO21x1(_ASAP7_75t_\w+\s+eco2_seen\s*\()", r"AOI21x1\1", text)
if count != 1:
    sys.exit(f"{count} AO21 cells named eco2_seen, not 1")
open(target, "w").write(text)
