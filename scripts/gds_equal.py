"""Whether two GDS files hold the same layout, whatever their time stamps.

Usage: gds_equal.py A.gds B.gds. Exits 1 when the layouts differ.
"""
import sys

import klayout.db as db

layouts = []
for path in sys.argv[1:3]:
    layout = db.Layout()
    layout.read(path)
    layouts.append(layout)

if db.LayoutDiff().compare(*layouts, db.LayoutDiff.Silent):
    print(f"GDS EQUAL: {sys.argv[1]} and {sys.argv[2]} hold the same layout")
    sys.exit(0)
print(f"GDS DIFFER: {sys.argv[1]} and {sys.argv[2]}")
sys.exit(1)
