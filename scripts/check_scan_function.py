#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_scan_function.py : scan flops ignore D while SE is 1
# ----------------------------------------------------------------------------
# The shift SDC declares D of every scan flop whose SE is held at 1 false
# (held_data.sdc). That exception is true only if each scan flop's next
# state, with SE = 1, depends on SI and not on D. This check reads the
# next_state of every SDFH cell in the kit's sequential Liberty files (all
# threshold flavours and corners) and evaluates it for every value of D and
# SI. With a netlist, it also fails where the netlist uses an SDFH master
# that no file describes.
#
#   check_scan_function.py PLATFORM_DIR [--netlist FILE.v] [--case FILE.lib]
#
# --case reads one Liberty file in place of the kit's, for the bad cases.
import argparse
import glob
import gzip
import itertools
import re
import sys


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def cells(text):
    """Yield (cell name, next_state, list of pins in the function)."""
    for match in re.finditer(r'\bcell\s*\(\s*"?(SDFH\w*)"?\s*\)', text):
        name = match.group(1)
        end = text.find("\n  cell (", match.end())
        body = text[match.end(): end if end > 0 else len(text)]
        state = re.search(r'next_state\s*:\s*"([^"]*)"', body)
        yield name, state.group(1) if state else None


def evaluator(expression):
    python = expression
    for liberty, word in (("!", " not "), ("*", " and "), ("+", " or "), ("^", " != ")):
        python = python.replace(liberty, word)
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", python)) - {"not", "and", "or"})
    code = compile(python, "<next_state>", "eval")
    return names, lambda values: bool(eval(code, {"__builtins__": {}}, values))


def judge(name, expression):
    """Return None when SE = 1 selects SI alone, else the reason."""
    if expression is None:
        return "no next_state"
    names, state = evaluator(expression)
    if not {"D", "SE", "SI"} <= set(names) or set(names) - {"D", "SE", "SI"}:
        return f"next_state '{expression}' does not name exactly D, SE and SI"
    for si in (False, True):
        seen = {state({"D": d, "SE": True, "SI": si}) for d in (False, True)}
        if len(seen) != 1:
            return f"with SE=1 and SI={int(si)} the next state follows D ('{expression}')"
    with_se = [state({"D": False, "SE": True, "SI": si}) for si in (False, True)]
    if with_se[0] == with_se[1]:
        return f"with SE=1 the next state does not follow SI ('{expression}')"
    without_se = [state({"D": d, "SE": False, "SI": False}) for d in (False, True)]
    if without_se[0] == without_se[1]:
        return f"with SE=0 the next state does not follow D ('{expression}')"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("platform")
    parser.add_argument("--netlist")
    parser.add_argument("--case")
    args = parser.parse_args()

    if args.case:
        files = [args.case]
    else:
        files = sorted(glob.glob(f"{args.platform}/lib/NLDM/asap7sc7p5t_SEQ_*VT_*_nldm_*.lib*"))
    if not files:
        print(f"FAIL  scan_function: no sequential Liberty file under {args.platform}")
        return 1

    failures = 0
    described = set()
    for path in files:
        found = 0
        for name, expression in cells(read(path)):
            found += 1
            described.add(name)
            reason = judge(name, expression)
            if reason:
                print(f"FAIL  scan_function: {name} in {path}: {reason}")
                failures += 1
        if not found:
            print(f"FAIL  scan_function: no SDFH cell in {path}")
            failures += 1
        else:
            print(f"read  {path}: {found} SDFH cells")

    if args.netlist:
        used = set(re.findall(r"^\s*(SDFH\w+)\s", read(args.netlist), re.M))
        if not used:
            print(f"FAIL  scan_function: no SDFH instance in {args.netlist}")
            failures += 1
        for name in sorted(used - described):
            print(f"FAIL  scan_function: {name} is used in {args.netlist} and described by no file read")
            failures += 1
        print(f"netlist {args.netlist}: SDFH masters {' '.join(sorted(used))}")

    if failures:
        print(f"FAIL  scan_function: {failures} problems")
        return 1
    print(f"PASS  scan_function: every SDFH cell of {len(files)} files takes SI alone while SE is 1 and D while SE is 0")
    return 0


if __name__ == "__main__":
    sys.exit(main())
