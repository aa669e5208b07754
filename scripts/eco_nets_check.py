#!/usr/bin/env python3
"""Holds an ECO's final DEF to the base's wiring and to the changed nets' own route.

Every net that the ECO did not change must keep the base's NETS entry, word
for word, so no wire or via of it moved; the special nets (supply grid) must
be the base's too. Every changed net must carry the wiring that the scratch
session routed with all other nets held. A net that is missing, an entry that
differs, or a file without its NETS section fails.

    eco_nets_check.py --base BASE.def --routed ROUTED.def --changed changed.txt FINAL.def
"""
import argparse
import sys


def sections(path):
    """The NETS entries by name, and the SPECIALNETS section's text."""
    nets = {}
    special = []
    where = None
    entry = None
    found = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if where is None:
                if words[0] in ("NETS", "SPECIALNETS") and len(words) >= 2:
                    where = words[0]
                    found.add(where)
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == where:
                if entry is not None:
                    raise SystemExit(f"FAIL {path}: an entry of {where} has no end")
                where = None
                continue
            if where == "SPECIALNETS":
                special.append(line.strip())
                continue
            if words[0] == "-":
                if entry is not None:
                    raise SystemExit(f"FAIL {path}: net {entry[0]} has no end")
                # DEF escapes brackets in names; the database's names have none.
                entry = (words[1].replace("\\", ""), [])
            if entry is None:
                raise SystemExit(f"FAIL {path}: a line outside any net: {line.strip()}")
            entry[1].append(line.strip())
            if line.rstrip().endswith(";"):
                name, lines = entry
                if name in nets:
                    raise SystemExit(f"FAIL {path}: net {name} is written twice")
                nets[name] = " ".join(lines)
                entry = None
    for section in ("NETS", "SPECIALNETS"):
        if section not in found:
            raise SystemExit(f"FAIL {path}: no {section} section")
    if where is not None:
        raise SystemExit(f"FAIL {path}: the {where} section has no end")
    return nets, special


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="the base's final DEF")
    parser.add_argument("--routed", required=True, help="the scratch session's DEF, changed nets routed")
    parser.add_argument("--changed", required=True, help="the changed nets, after a line with the cell count")
    parser.add_argument("final", help="the ECO's final DEF")
    args = parser.parse_args()

    with open(args.changed) as handle:
        lines = handle.read().split("\n")
    if not lines[0].startswith("cells "):
        raise SystemExit(f"FAIL {args.changed}: no cell count on its first line")
    changed = [line.strip() for line in lines[1:] if line.strip()]
    if not changed:
        raise SystemExit(f"FAIL {args.changed}: no changed net")

    base, base_special = sections(args.base)
    routed, _ = sections(args.routed)
    final, final_special = sections(args.final)

    failures = []
    if final_special != base_special:
        failures.append("the special nets differ from the base's")
    missing = sorted(set(base) - set(final))
    for name in missing:
        failures.append(f"{name}: in the base, not in the ECO")
    for name in sorted(set(final) - set(base) - set(changed)):
        failures.append(f"{name}: a new net that is not in the changed list")
    held = 0
    for name, text in final.items():
        if name in changed:
            continue
        if name in base and text != base[name]:
            failures.append(f"{name}: not changed by the ECO, but its entry differs from the base's")
        held += 1
    rerouted = 0
    for name in changed:
        if name not in final:
            failures.append(f"{name}: changed, but not in the ECO's DEF")
        elif name not in routed:
            failures.append(f"{name}: changed, but not in the scratch session's DEF")
        elif final[name] != routed[name]:
            failures.append(f"{name}: its entry differs from the one routed with every other net held")
        else:
            rerouted += 1

    for failure in failures[:20]:
        print(f"FAIL {failure}")
    if len(failures) > 20:
        print(f"FAIL ... and {len(failures) - 20} more")
    print(f"eco nets: {held} nets as the base has them, {rerouted} of {len(changed)} changed nets "
          f"as routed alone, special nets {'equal' if final_special == base_special else 'differ'}")
    if failures:
        print(f"eco nets: FAILED, {len(failures)} findings")
        return 1
    print("eco nets: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
