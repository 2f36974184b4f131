#!/usr/bin/env python3
"""Write a short excerpt of a sign-off run for the repository."""
import json
import sys

FIGURES = ['setup_slack_ns', 'hold_slack_ns', 'setup_slack_shift_slow_1p08V_125C_ns',
           'hold_slack_shift_fast_1p32V_m40C_ns', 'clock_latency_ns', 'clock_skew_ns', 'power_mw',
           'ir_drop_pct', 'drc_violations', 'router_violations', 'cell_area_um2', 'utilisation_pct',
           'lines_percent', 'branches_percent', 'mutants_percent', 'control_mutants_percent',
           'synth_cells', 'registers', 'all_levels_cells', 'bench_throughput_words_per_cycle',
           'cells_added', 'cells_removed', 'cells_moved', 'cells_resized', 'nets_rerouted']


def main():
    if len(sys.argv) != 6:
        sys.exit('usage: signoff_excerpt.py RUN_FOLDER LOG LEVEL RUN COMMIT > EXCERPT')
    folder, log_path, level, run, commit = sys.argv[1:]
    with open(f'{folder}/report.json') as stream:
        figures = json.load(stream)['figures']
    with open(log_path) as stream:
        verdicts = [line.rstrip() for line in stream
                    if line[:5] in ('PASS ', 'FAIL ', 'OPEN ', 'N/A  ') or line.startswith('SIGNOFF')]
    if not verdicts or not verdicts[-1].startswith('SIGNOFF'):
        sys.exit('signoff_excerpt: the log has no verdict')
    print(f'Sign-off excerpt: {level}, run {run}')
    print()
    print(f'Written by scripts/signoff_excerpt.py from the report of a whole sign-off run at commit {commit}.')
    print('Verdict lines as printed, then the main figures.')
    print()
    print('\n'.join(verdicts))
    print()
    print('figure,value')
    for name in FIGURES:
        if name in figures:
            value = figures[name]
            print(f'{name},{round(value, 4) if isinstance(value, float) else value}')


main()
