# ============================================================================
# __main__.py: command line of the reference model
# ============================================================================

import argparse
import sys

from .case_file import check_case, complete_case, parse_case
from .vertex_grouper_model import figures, run_stream


def main(arguments=None):
    parser   = argparse.ArgumentParser(prog="python3 -m model",
                                       description="Vertex grouper reference model on a case file")
    commands = parser.add_subparsers(dest="command", required=True)

    expect = commands.add_parser("expect", help="write the case with the model's result and register lines")
    expect.add_argument("case")
    expect.add_argument("-o", "--output", help="output file (default: standard output)")

    check = commands.add_parser("check", help="compare the case's result and register lines with the model")
    check.add_argument("case")

    figure = commands.add_parser("figures", help="print the non-converged rate of the case's events")
    figure.add_argument("case")

    options = parser.parse_args(arguments)
    with open(options.case) as handle:
        case = parse_case(handle.read())

    # Expected lines
    if options.command == "expect":
        text = complete_case(case)
        if options.output:
            with open(options.output, "w") as handle:
                handle.write(text)
        else:
            sys.stdout.write(text)
        return 0

    # Comparison
    if options.command == "check":
        if not case.results:
            print(f"FAIL {options.case}: no result lines")
            return 1
        differences = check_case(case)
        for line in differences:
            print(line)
        print(f"{'FAIL' if differences else 'PASS'} {options.case}: {len(case.results)} result words")
        return 1 if differences else 0

    # Figures
    outcome = run_stream(case.items, case.label_depth)
    if not outcome.events:
        print(f"FAIL {options.case}: no events")
        return 1
    values = figures(outcome.events)
    print(f"FIGURE events {values['events']}")
    print(f"FIGURE non_converged_events {values['non_converged']}")
    print(f"FIGURE non_converged_rate {values['non_converged_rate']:.4f}")
    print(f"FIGURE tracks_misplaced {values['tracks_misplaced']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
