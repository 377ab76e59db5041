#!/bin/sh
# ===========================================================================
# run.sh : self-checks of the reference model
# ===========================================================================

set -e
cd "$(dirname "$0")/../../.."
export PYTHONDONTWRITEBYTECODE=1
exec python3 -m unittest discover -s tests/unit/model -p 'test_*.py' "$@"
