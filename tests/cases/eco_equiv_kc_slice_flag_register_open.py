# ---------------------------------------------------------------------------
# eco_equiv_kc_slice_flag_register_open.py : multiple-hit flag never set
# ---------------------------------------------------------------------------
# python3 eco_equiv_kc_slice_flag_register_open.py IN.v OUT.v
# The data input of the new flag register u_install.multi_hit_q is taken
# off its next-state gate and tied low, so the flag reads 0 whatever the
# banks find. The equivalence check must not pass the edited netlist.

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
register = re.search(r"\\u_install\.multi_hit_q\$_\w+_\s*\([^;]*\);", text)
if not register:
    sys.exit("no register u_install.multi_hit_q")
cell, count = re.subn(r"\.D\([^)]*\)", ".D(1'b0)", register.group(0))
if count != 1:
    sys.exit(f"{count} data inputs on u_install.multi_hit_q, not 1")
open(target, "w").write(text[:register.start()] + cell + text[register.end():])
