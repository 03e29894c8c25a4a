#!/usr/bin/env python3
"""Decide whether CI runs the mutant check of signoff a second time.

signoff 1.6d prepares its mutant check by running every bench run side by
side in threads; each thread writes a small wrapper script for its run and
then executes it. When another thread starts a process while a wrapper is
still open for writing, the new process holds that file open until it
executes its own program, and the wrapper's own start fails with "Text file
busy" (ETXTBSY). The check then ends in an error before any mutant is run.

This script reads the report.json of one `signoff run` and exits 0 only when
that start failure is the whole of what went wrong:
  - the verdict is FAIL,
  - the mutant check is the only check whose status is fail or error,
  - every item of it that did not pass names "Text file busy".
Any other result (a survivor count under the bar, a bench failing, a second
failing check, a missing or unreadable report) exits 1, and CI keeps the
first verdict. The reason is printed on one line either way.

Usage: ci_retry.py REPORT_JSON
"""
import json
import sys

BUSY = "Text file busy"


def decide(report):
    verdict = report.get("verdict")
    checks = report.get("checks")
    if not isinstance(checks, dict):
        return False, "the report has no checks"
    failed = sorted(name for name, check in checks.items()
                    if check.get("status") in ("fail", "error"))
    if verdict != "FAIL":
        return False, f"the verdict is {verdict}, not FAIL"
    if failed != ["mutants"]:
        return False, f"failed checks are {', '.join(failed) or 'none'}, not the mutant check alone"
    missed = [item for item in checks["mutants"].get("items", []) if item.get("status") != "pass"]
    if not missed:
        return False, "the mutant check failed with no failing item"
    other = [item for item in missed if BUSY not in item.get("text", "")]
    if other:
        return False, f"the mutant check failed for another reason: {other[0].get('text', '')[:160]}"
    return True, f"the mutant check failed only to start a bench run ({BUSY}), {len(missed)} item(s)"


def main():
    if len(sys.argv) != 2:
        print("usage: ci_retry.py REPORT_JSON")
        return 2
    try:
        with open(sys.argv[1]) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        print(f"NO-RETRY  the report cannot be read: {error}")
        return 1
    again, reason = decide(report)
    print(f"{'RETRY' if again else 'NO-RETRY'}  {reason}")
    return 0 if again else 1


if __name__ == "__main__":
    sys.exit(main())
