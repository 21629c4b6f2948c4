#!/usr/bin/env python3
import argparse
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("slow", "fast")
CHECKS = ("setup", "hold")
MARGIN = 0.5  # ps below A0's worst slack that a touched endpoint may reach


class Session:
    def __init__(self, path, mode):
        self.path = path
        self.mode = mode
        self.nets = []
        self.count = None
        self.worst = {}
        self.slacks = {}
        self.names = []
        self.done = False
        self.errors = []
        if not path.exists():
            self.errors.append(f"{path} is missing, so its session did not run")
            return
        for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
            if line.startswith(("[ERROR", "Error:")):
                self.errors.append(f"{path}:{number}: {line.strip()}")
            elif line.startswith("ENDPOINT"):
                if not self.parse(line.split()):
                    self.errors.append(f"{path}:{number}: unparsed line: {line.strip()}")
        if not self.done:
            self.errors.append(f"{path} has no closing line, so its session did not finish")

    def parse(self, fields):
        kind = fields[1] if len(fields) > 1 else ""
        if kind == "NET" and len(fields) in (4, 5):
            self.nets.append((fields[2], fields[3]))
            return True
        if kind == "CLOCK" and len(fields) == 3:
            return True
        if kind == "COUNT" and len(fields) == 4 and fields[2] == self.mode and fields[3].isdigit():
            self.count = int(fields[3])
            return True
        if kind == "WORST" and len(fields) == 6 and fields[2] == self.mode and fields[3] in CORNERS \
                and fields[4] in CHECKS:
            value = figure(fields[5], ("none",))
            if value is None:
                return False
            self.worst[(fields[3], fields[4])] = value
            return True
        if kind == "SLACK" and len(fields) == 7 and fields[2] == self.mode and fields[3] in CORNERS \
                and fields[4] in CHECKS:
            value = figure(fields[5], ("untimed", "absent"))
            key = (fields[3], fields[4], fields[6])
            if value is None or key in self.slacks:
                return False
            self.slacks[key] = value
            if fields[6] not in self.names:
                self.names.append(fields[6])
            return True
        if kind == "DONE" and len(fields) == 3 and fields[2] == self.mode:
            self.done = True
            return True
        return False


def figure(text, words):
    if text in words:
        return text
    try:
        return float(text)
    except ValueError:
        return None


def shown(value):
    return f"{value:+.2f}" if isinstance(value, float) else str(value)


# One check at one endpoint: its verdict and the reason for a failure
def judge(a0, a1, bound):
    if isinstance(a1, float):
        return ("pass", "") if a1 >= bound else ("below", "below the bound")
    if a1 == "untimed" and a0 == "untimed":
        return "untimed", ""
    if a1 == "untimed" and isinstance(a0, float):
        return "unchecked", "untimed on A1, timed on A0"
    return "unchecked", f"{a1} on A1, {a0} on A0"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logs", type=Path, required=True)
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--rewired", type=Path)
    arguments = parser.parse_args()

    sessions = {mode: (Session(arguments.logs / f"a1_endpoints_{mode}_a0.log", mode),
                       Session(arguments.logs / f"a1_endpoints_{mode}_a1.log", mode)) for mode in MODES}
    width = max([len(name) for a0, a1 in sessions.values() for name in a1.names] + [8])
    errors = []
    rows = []
    summaries = []
    below = 0
    unchecked = 0
    touched = set()
    for mode, (a0, a1) in sessions.items():
        errors += a1.errors + a0.errors
        for status, name in a1.nets:
            if status != "found":
                errors.append(f"{mode}: listed net {name} is {status} on A1's database")
        if a1.count == 0 or (a1.done and not a1.names):
            errors.append(f"{mode}: the touched endpoint list is empty")
        if a0.count is not None and a0.count != a1.count:
            errors.append(f"{mode}: A0's session read {a0.count} endpoints, A1's wrote {a1.count}")
        touched.update(a1.names)
        if a1.names and not any(isinstance(value, float) for value in a1.slacks.values()):
            errors.append(f"{mode}: no touched endpoint is timed on A1")

        for corner in CORNERS:
            bounds = {}
            worst = {}
            for check in CHECKS:
                limit = a0.worst.get((corner, check))
                if not isinstance(limit, float):
                    errors.append(f"{mode} {corner} {check}: A0's worst slack is {limit or 'missing'}")
                    limit = None
                bounds[check] = None if limit is None else limit - MARGIN
                worst[check] = (None, "")
            failing = 0
            timed = 0
            for name in a1.names:
                cells = []
                reasons = []
                verdicts = []
                for check in CHECKS:
                    a0_value = a0.slacks.get((corner, check, name), "missing")
                    a1_value = a1.slacks.get((corner, check, name), "missing")
                    bound = bounds[check]
                    if bound is None or "missing" in (a0_value, a1_value):
                        verdict, reason = "unchecked", "figure missing"
                    else:
                        verdict, reason = judge(a0_value, a1_value, bound)
                    if isinstance(a1_value, float) and (worst[check][0] is None or a1_value < worst[check][0]):
                        worst[check] = (a1_value, name)
                    cells += [shown(a0_value), shown(a1_value), shown(bound) if bound is not None else "missing"]
                    verdicts.append(verdict)
                    if reason:
                        reasons.append(f"{check} {reason}")
                    below += verdict == "below"
                    unchecked += verdict == "unchecked"
                if any(verdict in ("below", "unchecked") for verdict in verdicts):
                    result = "FAIL " + ", ".join(reasons)
                    failing += 1
                elif all(verdict == "untimed" for verdict in verdicts):
                    result = "UNTIMED on both"
                else:
                    result = "PASS"
                timed += any(isinstance(a1.slacks.get((corner, check, name)), float) for check in CHECKS)
                rows.append(f"{mode:<5} {corner:<6} {name:<{width}} " +
                            " ".join(f"{cell:>8}" for cell in cells[:3]) + "   " +
                            " ".join(f"{cell:>8}" for cell in cells[3:]) + f"   {result}")

            parts = [f"SUMMARY {mode:<5} {corner:<4} {len(a1.names)} endpoints, {timed} timed, {failing} failing"]
            for check in CHECKS:
                value, name = worst[check]
                limit = a0.worst.get((corner, check))
                parts.append(f"{check} worst A1 {shown(value) if value is not None else 'none'}"
                             f"{' at ' + name if name else ''}, A0 worst {shown(limit) if limit is not None else 'missing'}, "
                             f"bound {shown(bounds[check]) if bounds[check] is not None else 'missing'}, "
                             f"A1 design worst {shown(a1.worst.get((corner, check), 'missing'))}")
            summaries.append(" | ".join(parts))

    # The pins that the fix rewired must be among the touched endpoints, or the fanout missed them
    if arguments.rewired and arguments.rewired.exists():
        for pin in arguments.rewired.read_text().split():
            if pin not in touched:
                errors.append(f"rewired pin {pin} is in no mode's touched endpoint list")

    header = (f"{'mode':<5} {'corner':<6} {'endpoint':<{width}} " +
              " ".join(f"{title:>8}" for title in ("setup A0", "A1", "bound")) + "   " +
              " ".join(f"{title:>8}" for title in ("hold A0", "A1", "bound")) + "   result")
    if errors or below or unchecked:
        counts = f"{below} below the bound" + (f", {unchecked + len(errors)} not checked" if errors or unchecked else "")
        last = f"A1 ENDPOINTS FAIL ({counts})"
    else:
        last = "A1 ENDPOINTS PASS"
    closing = summaries + [f"ERROR {error}" for error in errors] + [last]
    arguments.report.write_text("\n".join([header] + rows + closing) + "\n")
    print("\n".join(closing))
    return 1 if errors or below or unchecked else 0


if __name__ == "__main__":
    raise SystemExit(main())
