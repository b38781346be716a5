#!/usr/bin/env python3
"""Print the sources, top, timescale or runs of a design's bench."""
import argparse
import json
import sys


# +test=stalls +seed=1 is named stalls_seed1
def run_name(plusargs):
    words = []
    for word in plusargs.split():
        name, _, value = word.lstrip('+').partition('=')
        words.append(value if name == 'test' else name + value)
    return '_'.join(words)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('design', help='design description (JSON)')
    parser.add_argument('what', choices=['sources', 'top', 'timescale', 'names', 'plusargs'])
    parser.add_argument('run', nargs='?', help='run name, for plusargs')
    options = parser.parse_args()

    try:
        with open(options.design) as handle:
            design = json.load(handle)
        bench = design['bench']
        runs = {run_name(plusargs): plusargs for plusargs in bench['plusargs']}
        timescale = bench['timescale']
    except (OSError, ValueError, KeyError, TypeError) as error:
        sys.exit(f'bench: cannot read the bench of {options.design}: {error}')
    if len(runs) != len(bench['plusargs']) or not runs:
        sys.exit(f'bench: the runs of {options.design} are empty or not distinct by name')

    if options.what == 'sources':
        print(' '.join(design['files'] + bench['files']))
    elif options.what == 'top':
        print(bench['top'])
    elif options.what == 'timescale':
        print(timescale)
    elif options.what == 'names':
        print(' '.join(runs))
    elif options.run not in runs:
        sys.exit(f'bench: no run {options.run} in {options.design}')
    else:
        print(runs[options.run])


if __name__ == '__main__':
    main()
