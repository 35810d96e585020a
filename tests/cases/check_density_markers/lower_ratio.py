"""A copy of a density marker database in which the first marker's ratio lies under its limit:
check_density_markers must reject it.

Usage: lower_ratio.py LYRDB OUTPUT
"""

import re
import sys

text = open(sys.argv[1]).read()
text, count = re.subn(r"(ratio_percent\s*:\s*)[\d.]+", r"\g<1>12.000", text, count=1)
if count != 1:
    sys.exit("lower_ratio: no marker with a ratio in the database")
open(sys.argv[2], "w").write(text)
