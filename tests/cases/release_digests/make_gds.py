#!/usr/bin/env python3
# Small layout for the digest check's bad case

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("release_case")
metal = layout.layer(19, 0)
top.shapes(metal).insert(db.Box(0, 0, 1000, 200))
top.shapes(metal).insert(db.Box(0, 400, 1000, 600))
layout.write(sys.argv[1])
print(f"make_gds: wrote {sys.argv[1]}")
