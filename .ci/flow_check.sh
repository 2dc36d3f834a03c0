#!/usr/bin/env bash
# Flow check for continuous integration
set -euo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
threads=${THREADS:-8}
start=$SECONDS

# Set up the kit
echo "flow-check: technology set-up"
make tech

# Show each project check failing on its bad input
echo "flow-check: check cases"
make check-cases

# Place the partition
# The stages stop on an unconstrained endpoint, a constraint that matches nothing, an SRAM off the
# core or on another, and a supply pin off its net.
echo "flow-check: vtep_bank placement"
make THREADS="$threads" bank-place

# Hold the placed partition to the floorplan, scan and Vt targets
echo "flow-check: vtep_bank floorplan, scan and Vt checks"
make bank-checks

# Judge the partition's constraints and taps on its placed database
echo "flow-check: vtep_bank early sign-off"
signoff run signoff/vtep_bank.toml --early build/vtep_bank/9_placed.odb

# Judge the top's constraints on its synthesized netlist
# The partition's views come from its placed database here, since CI does not route it.
echo "flow-check: vtep_learner synthesis, partition views and early sign-off"
make learner-synth
make BANK_VIEW_SOURCE=placed bank-views
signoff run signoff/vtep_learner.toml --early build/vtep_learner/1_synth.v

echo "flow-check: passed in $((SECONDS - start)) s"
