#!/usr/bin/env python3
# ============================================================================
# chain_table.py            scan chain table of the integration notes
# ============================================================================

# Reads a run's chain report and rewrites the table between the two marker
# comments of section 6.2 of doc/integration.rst. A missing report, an
# unparsed line, a missing chain or a missing marker stops it before the
# document is written.

import argparse
import re
import sys

BEGIN = ".. begin of the chain table"
END = ".. end of the chain table"
SHIFT_MHZ = 25.0
ROW = re.compile(r"^(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\S+)(?:\s+(\S+))?$")


class ReportError(Exception):
    pass


def read_report(path, chains):
    try:
        with open(path) as channel:
            lines = channel.read().splitlines()
    except OSError as error:
        raise ReportError(f"no chain report: {error}")

    rows = {}
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#") or line.split()[0] == "chain":
            continue
        match = ROW.match(line.strip())
        if not match:
            raise ReportError(f"{path}:{number}: unparsed line: {line}")
        chain, flops, shift, latches = (int(match.group(k)) for k in range(1, 5))
        if chain in rows:
            raise ReportError(f"{path}:{number}: chain {chain} listed twice")
        latch_names = match.group(7).split(",") if match.group(7) else []
        if len(latch_names) != latches:
            raise ReportError(f"{path}:{number}: {latches} latches counted, {len(latch_names)} named")
        rows[chain] = (flops, shift, latches, match.group(6).split(","))

    missing = [chain for chain in range(chains) if chain not in rows]
    if missing or len(rows) != chains:
        raise ReportError(f"{path}: chains {sorted(rows)} listed, {chains} expected")
    return rows


def domain_name(domain):
    clock, _, edge = domain.partition("/")
    return f"{clock} falling" if edge == "fall" else clock


def table(rows, run):
    widths = (5, 5, 12, 7, 38)
    rule = "  ".join("=" * width for width in widths)
    lines = [
        f"The chains of {run} are listed below, from the run's chain report.",
        "A chain that starts with falling-edge flops takes one shift cycle",
        "fewer than it has flops, since the first of them adds none.",
        "",
        rule,
        "  ".join(title.ljust(width) for title, width in
                  zip(("Chain", "Flops", "Shift cycles", "Latches", "Domains in chain order"), widths)).rstrip(),
        rule,
    ]
    for chain in sorted(rows):
        flops, shift, latches, domains = rows[chain]
        cells = (str(chain), str(flops), str(shift), str(latches), ", ".join(domain_name(d) for d in domains))
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip())
    lines.append(rule)

    longest = max(shift for _, shift, _, _ in rows.values())
    lines += [
        "",
        f"One load of the longest chain takes {longest} cycles, "
        f"{longest / SHIFT_MHZ:.1f} us at {SHIFT_MHZ:.0f} MHz.",
    ]
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write the chain table of the integration notes")
    parser.add_argument("--report", required=True, help="the run's reports/scan_chains.txt")
    parser.add_argument("--run", required=True, help="the run's name")
    parser.add_argument("--doc", default="doc/integration.rst")
    parser.add_argument("--chains", type=int, default=4)
    args = parser.parse_args()

    try:
        rows = read_report(args.report, args.chains)
        with open(args.doc) as channel:
            lines = channel.read().splitlines()
        if lines.count(BEGIN) != 1 or lines.count(END) != 1 or lines.index(BEGIN) > lines.index(END):
            raise ReportError(f"{args.doc}: the two marker comments of the chain table are not found once each")
    except (ReportError, OSError) as error:
        print(f"chain_table: {error}", file=sys.stderr)
        return 1

    start, stop = lines.index(BEGIN), lines.index(END)
    comment = [
        f"   Written by scripts/chain_table.py (make chain_table) from the chain",
        f"   report of {args.run}; not edited by hand.",
        "",
    ]
    lines[start + 1:stop] = comment + table(rows, args.run) + [""]
    with open(args.doc, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    print(f"chain_table: {len(rows)} chains of {args.run} written to {args.doc}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
