# Check verdicts

import sys
import traceback

from layout_text import ParseError


class Verdict:
    """Collects the faults of one check and prints its closing line"""

    def __init__(self, name):
        self.name = name
        self.faults = []

    def fault(self, message):
        self.faults.append(message)
        print(f"  FAULT: {message}")

    def require(self, condition, message):
        if not condition:
            self.fault(message)
        return condition

    def close(self):
        if self.faults:
            more = f" (and {len(self.faults) - 1} more faults above)" if len(self.faults) > 1 else ""
            print(f"CHECK FAIL {self.name}: {self.faults[0]}{more}")
            return 1
        print(f"CHECK PASS {self.name}")
        return 0


def run(name, body):
    """Run a check body that returns a Verdict; anything that stops it is a failure"""
    try:
        verdict = body()
    except (ParseError, OSError, ValueError, KeyError) as error:
        print(f"CHECK FAIL {name}: cannot run: {error}")
        return 1
    except Exception as error:
        traceback.print_exc(file=sys.stdout)
        print(f"CHECK FAIL {name}: cannot run: {type(error).__name__}: {error}")
        return 1
    return verdict.close()
