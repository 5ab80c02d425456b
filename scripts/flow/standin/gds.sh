#!/bin/bash
# Stand-in for $(PYTHON_EXE) scripts/flow/gds.py LEVEL BUILD in make_probe.sh:
# touches the GDS.
touch "$3/final.gds"
