#!/usr/bin/env python3
# Liberty subset with chosen cells and areas

import argparse
import gzip
import re
from pathlib import Path


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def cell_groups(text):
    """Yield (name, start, end) of each cell group, end past its closing brace."""
    for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text, re.M):
        depth = 0
        for index in range(match.end() - 1, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    yield match.group(1), match.start(), index + 1
                    break


def write_subset(libraries, factors, out):
    """Write each library that holds some of the cells, with those cells alone and their areas scaled."""
    out.mkdir(parents=True, exist_ok=True)
    found = set()
    for library in libraries:
        text = read_text(library)
        groups = list(cell_groups(text))
        kept = [group for group in groups if group[0] in factors]
        if not kept:
            continue

        # Keep the header and the closing brace, and only the chosen cells between them
        parts = [text[:groups[0][1]]]
        for name, start, end in kept:
            cell = re.sub(r"(\barea\s*:\s*)([\d.eE+-]+)",
                          lambda match: f"{match.group(1)}{float(match.group(2)) * factors[name]:.5f}",
                          text[start:end], count=1)
            parts.append(cell + "\n")
            found.add(name)
        parts.append("}\n")
        target = out / re.sub(r"\.gz$", "", library.name)
        target.write_text("".join(parts))
    missing = sorted(set(factors) - found)
    if missing:
        raise SystemExit(f"liberty_subset: no such cell: {' '.join(missing)}")


def cells_matching(libraries, pattern):
    """Names of the cells of the libraries that match a regular expression."""
    expression = re.compile(pattern)
    return sorted({name for library in libraries for name, _, _ in cell_groups(read_text(library))
                   if expression.search(name)})


def factors_of(cells, words):
    """Factor of each cell, from NAME=FACTOR words whose NAME is the cell or its name before _ASAP7."""
    factors = {}
    for item in cells:
        name, _, factor = item.partition("=")
        factors[name] = float(factor or 1.0)
    for word in words:
        prefix, _, factor = word.partition("=")
        for name in factors:
            if name == prefix or name.startswith(prefix + "_ASAP7"):
                factors[name] = float(factor)
    return factors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cell", action="append", default=[], metavar="NAME[=FACTOR]",
                        help="cell to keep, with a factor on the area that synthesis counts for it")
    parser.add_argument("--pattern", help="regular expression; keep every cell whose name matches it")
    parser.add_argument("--factors", type=Path, help="file of NAME=FACTOR words, NAME a kept cell or its name before _ASAP7")
    parser.add_argument("--out", required=True, type=Path, help="folder of the subset files")
    parser.add_argument("libraries", nargs="+", type=Path)
    args = parser.parse_args()

    words = args.factors.read_text().split() if args.factors else []
    cells = args.cell + (cells_matching(args.libraries, args.pattern) if args.pattern else [])
    write_subset(args.libraries, factors_of(cells, words), args.out)
    print(f"liberty_subset: {len(cells)} cells in {args.out}")


if __name__ == "__main__":
    main()
