#!/usr/bin/env bash
# Revision 2 on the spares (eco/meco.tcl, with MECO_DB and MECO_OUT in the environment), then the
# result's own extraction and the timing of the spares that it used (eco/meco_paths.tcl).
set -euo pipefail
cd "$(dirname "$0")/.."
openroad -no_init -no_splash -exit eco/meco.tcl
EXTRACT_DB=$MECO_OUT/dedisp.odb EXTRACT_OUT=$MECO_OUT/rc openroad -no_init -no_splash -exit flow/extract.tcl
openroad -no_init -no_splash -exit eco/meco_paths.tcl
