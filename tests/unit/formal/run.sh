#!/bin/bash
# ==============================================================================
# run.sh : mutant equivalence runs on engine units
# ==============================================================================
# Run from the project root: tests/unit/formal/run.sh [BUILD [JOB ...]], where
# a JOB is NAME (base case, then induction), NAME_bad or NAME_free (default:
# every NAME). One solver runs at a time.

set -e
build=${1:-build/formal}
shift || true
here=tests/unit/formal
mkdir -p $build
python3 $here/mutate.py $build/units > /dev/null
cp $here/*.sv $here/*.svh $here/*.sby $build/
cp rtl/pkg/ldpc_pkg.sv $build/
cd $build
sed -i 's#^ldpc_pkg.sv ../../../rtl/pkg/ldpc_pkg.sv#ldpc_pkg.sv ldpc_pkg.sv#' *.sby
jobs=("$@")
if [ ${#jobs[@]} -eq 0 ]; then
    jobs=($(ls *.sby | sed 's/\.sby$//'))
fi

for job in "${jobs[@]}"; do
    file=${job%%_*}
    task=${job#*_}
    if [ "$task" != "$job" ]; then
        timeout 3600 sby -f $file.sby $task > $job.out 2>&1 || true
        echo "$job: $(grep -oE 'DONE \([A-Z]+' $job.out | tail -1 | cut -c7-) $(grep -m1 -oE 'failed assertion [^ ]+ at [^ ]+' $job.out)"
        continue
    fi

    # Base case, then induction on the same model
    depth=$(sed -n 's/^depth //p' $file.sby)
    timeout 3600 sby -f $file.sby base > ${file}_base.out 2>&1 || true
    base=$(grep -oE 'DONE \([A-Z]+' ${file}_base.out | tail -1 | cut -c7-)
    step=NONE
    if [ "$base" = "PASS" ]; then
        timeout 7200 yosys-smtbmc -s z3 --presat -i --noprogress -t $depth \
            --dump-vcd ${file}_base/induction.vcd ${file}_base/model/design_smt2.smt2 > ${file}_induction.out 2>&1 || true
        step=$(grep -oE 'Status: [a-zA-Z]+' ${file}_induction.out | tail -1 | cut -c9-)
    fi
    echo "$file: base case ${base:-ERROR} to depth $depth, induction ${step:-ERROR} $(grep -m1 -oE 'Assert failed in [^ ]+: [^ ]+' ${file}_induction.out 2>/dev/null)"
done
