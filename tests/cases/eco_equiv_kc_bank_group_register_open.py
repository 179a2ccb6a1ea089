# ---------------------------------------------------------------------------
# eco_equiv_kc_bank_group_register_open.py : request group bit never registered
# ---------------------------------------------------------------------------
# python3 eco_equiv_kc_bank_group_register_open.py IN.v OUT.v
# The data input of the new register s3_group is taken off the group bit's
# way from its port and tied low, so every lookup is judged as pairwise.
# The equivalence check must not pass the edited netlist.

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
register = re.search(r"\\s3_group\$_\w+_\s*\([^;]*\);", text)
if not register:
    sys.exit("no register s3_group")
cell, count = re.subn(r"\.D\([^)]*\)", ".D(1'b0)", register.group(0))
if count != 1:
    sys.exit(f"{count} data inputs on s3_group, not 1")
open(target, "w").write(text[:register.start()] + cell + text[register.end():])
