#!/bin/sh
# Rebuild the shift table, its RTL header and the vector sets in tests/cases from the model.
set -e
cd "$(dirname "$0")/.."
python3 model/ldpc_model.py search --seed 1
python3 model/ldpc_model.py vectors
python3 model/ldpc_model.py selftest
