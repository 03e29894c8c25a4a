#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco1_except.py : frozen exceptions from the ECO's removed cells
# ----------------------------------------------------------------------------
# Usage: eco1_except.py REMOVED.txt CONFIG.toml
#
# Rewrites the except list of the [frozen] table between its two marker
# lines, one name per removed cell, as the frozen comparison prints them.
import re
import sys
from pathlib import Path

removed_path, config_path = sys.argv[1:3]
names = sorted(line.split()[0] for line in Path(removed_path).read_text().splitlines() if line.strip())
if not names:
    sys.exit(f"eco1_except: no removed cell in {removed_path}")

rows = []
row = "  "
for name in names:
    item = f'"{name}", '
    if len(row) + len(item) > 100:
        rows.append(row.rstrip())
        row = "  "
    row += item
rows.append(row.rstrip().rstrip(","))

begin = "# except: written by eco/eco1_except.py from the removed cells of the ECO"
end = "# except: end"
block = "\n".join([begin, "except = ["] + rows + ["]", end])
config = Path(config_path).read_text()
pattern = re.compile(re.escape(begin) + r".*?" + re.escape(end), re.S)
if not pattern.search(config):
    sys.exit(f"eco1_except: no marker lines in {config_path}")
Path(config_path).write_text(pattern.sub(lambda match: block, config))
print(f"eco1_except: {len(names)} removed cells listed in {config_path}")
