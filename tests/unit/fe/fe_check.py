#!/usr/bin/env python3
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from demod_model import frontend
from demod_model.arith import to_signed

BLOCK_CHIPS = 256


class Failure(Exception):
    pass


def check(condition, message):
    if not condition:
        raise Failure(message)


# tables typed into the rtl

def table_rows(path, width):
    pattern = re.compile(r"(\d+)'d(\d+): \{\w+, \w+\} = \{(-?)\d+'s?d(\d+), (-?)\d+'s?d(\d+)\};")
    rows = {}
    for line in (ROOT / path).read_text().splitlines():
        match = pattern.search(line)
        if match and int(match.group(1)) == width:
            first = int(match.group(4)) * (-1 if match.group(3) else 1)
            second = int(match.group(6)) * (-1 if match.group(5) else 1)
            rows[int(match.group(2))] = (first, second)
    return rows


def check_tables():
    cosine = table_rows("rtl/fe_cosine_table.sv", 6)
    check(sorted(cosine) == list(range(64)), "cosine table does not hold 64 rows")
    for k in range(64):
        check(cosine[k] == (frontend.COS_TABLE[k], frontend.SIN_TABLE[k]), f"cosine table row {k}")
    lagrange = table_rows("rtl/fe_lagrange_table.sv", 7)
    check(sorted(lagrange) == list(range(65)), "lagrange table does not hold 65 rows")
    for q in range(64):
        h = frontend.INTERP_TABLE[q]
        check(lagrange[q] == (h[0], h[1]), f"lagrange table row {q}")
        check(lagrange[64 - q] == (h[3], h[2]), f"lagrange table row {64 - q} against phase {q}")


# log

def parse(path):
    epochs = []
    edges = []
    written = 0
    epoch = None
    restart = None
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines()):
        word, *fields = line.split()
        values = [int(v) for v in fields if re.fullmatch(r"-?\d+", v)]
        if word == "error":
            raise Failure(line)
        if word == "edge":
            edges.append((values[0], values[1], tuple(values[2:6]), number))
        elif word == "chip_reset":
            written = 0
            epoch = None
        elif word == "nco" and epoch is None:
            written = to_signed(values[0], 24)
        elif word == "epoch":
            epoch = {"frequency": written, "start": number, "fetch": [], "output": [], "after": {},
                     "nco": {}, "overflow": 0, "restart": None}
            epochs.append(epoch)
        elif word == "adc_restart":
            restart = values[0]
            epoch["restart"] = restart
        elif word == "fetch":
            epoch["fetch"].append(tuple(values))
        elif word == "output":
            epoch["output"].append(tuple(values))
        elif word == "overflow":
            epoch["overflow"] += 1
        elif word == "nco":
            epoch["nco"][values[1]] = to_signed(values[0], 24)
            written = to_signed(values[0], 24)
        elif word == "nco_at_correction":
            epoch["after"].setdefault(values[1], []).append(("nco_at_correction", to_signed(values[0], 24)))
            written = to_signed(values[0], 24)
        elif word in ("slip", "carrier_enable", "timing_enable", "frequency"):
            epoch["after"].setdefault(values[-1], []).append((word, *values[:-1]))
        elif word in ("carrier", "timing"):
            epoch["after"].setdefault(values[-1], []).append((word, *values[:-1]))
        elif word not in ("adc_reset_released", "end"):
            raise Failure(f"unknown log line: {line}")
    check(epochs and line == "end", "bench did not finish")
    return epochs, edges


# capture and fifo

def check_fifo(epochs, edges):
    captured = {}
    for index, (edge, flag, values, _) in enumerate(edges):
        if flag:
            check(values not in captured, f"pair of edge {edge} repeats an earlier pair")
            captured[values] = index
    for number, epoch in enumerate(epochs):
        fetched = []
        for values in epoch["fetch"]:
            check(values in captured, f"epoch {number}: fetched pair {values} was never captured whole")
            fetched.append(captured[values])
        check(fetched == sorted(set(fetched)), f"epoch {number}: pairs fetched out of order")
        check(len(fetched) > 100, f"epoch {number}: only {len(fetched)} pairs fetched")

        # a missing pair is either lost with the capture register at an adc reset or dropped when full
        dropped = 0
        for first, second in zip(fetched, fetched[1:]):
            for index in range(first + 1, second):
                if edges[index][1] and edges[index + 1][1]:
                    dropped += 1
        check(dropped == epoch["overflow"],
              f"epoch {number}: {dropped} pairs missing, {epoch['overflow']} overflow pulses")
        epoch["dropped"] = dropped

        # the first pair is one written after the datapath reset ends
        first_edge = edges[fetched[0]][0]
        last_before = max(index for index, edge in enumerate(edges) if edge[3] < epoch["start"])
        if epoch["restart"] is not None:
            check(first_edge == epoch["restart"] + 2,
                  f"epoch {number}: first pair from edge {first_edge}, adc clock restarted before edge "
                  f"{epoch['restart']}")
        if edges[last_before][1]:
            reset_edge = edges[last_before][0]
            check(reset_edge - 1 <= first_edge <= reset_edge + 1,
                  f"epoch {number}: first pair from edge {first_edge}, reset ended near edge {reset_edge}")
        else:
            first_captured = min(index for index in range(last_before, len(edges)) if edges[index][1])
            check(fetched[0] == first_captured,
                  f"epoch {number}: first pair from edge {first_edge}, not the first one captured")
        epoch["inputs"] = [edges[index][2] for index in fetched]


# front end model

class FrontEnd:
    def __init__(self, epoch):
        self.nco = frontend.Nco(epoch["frequency"])
        self.interpolator = frontend.Interpolator()
        self.after = epoch["after"]
        self.outputs = 0
        self.emitted = []
        self.slip = 0
        self.skip_spacing = 0
        self.next_label = 0
        self.chip = None
        self.carrier = None
        self.timing = None
        self.carrier_enable = 1
        self.timing_enable = 1
        self.overrides = {count: event[1] for count, events in self.after.items()
                          for event in events if event[0] == "nco_at_correction"}
        self.count = {"carry up": 0, "carry down": 0, "two outputs": 0, "no output": 0, "dropped chips": 0,
                      "skipped labels": 0, "carrier steps": 0, "carrier disabled": 0, "timing steps": 0,
                      "timing disabled": 0, "write over step": 0, "frequency saturated": 0, "checks": 0}
        self.phases = set()
        self.events(0)

    def push(self, sample):
        self.phases.add((self.nco.phase >> 16) & 0xFF)
        a = frontend.derotate(sample[0], sample[1], self.nco.phase)
        b = frontend.derotate(sample[2], sample[3], self.nco.phase)
        self.nco.advance()
        self.interpolator.push(a + b)
        before = self.outputs
        while self.interpolator.ready():
            self.take(*self.interpolator.emit())
        made = self.outputs - before
        if made == 2:
            self.count["two outputs"] += 1
        if made == 0 and len(self.interpolator.samples) > 3:
            self.count["no output"] += 1

    def take(self, a, b):
        odd = self.outputs & 1
        self.outputs += 1
        if not odd:
            if self.slip > 0:
                self.slip -= 1
                self.chip = (None, 0, True)
                self.count["dropped chips"] += 1
            elif self.slip < 0 and self.skip_spacing == 0:
                self.slip += 1
                self.skip_spacing = 31
                self.chip = (self.next_label + 1, 1, False)
                self.next_label += 2
                self.count["skipped labels"] += 1
            else:
                self.skip_spacing = max(self.skip_spacing - 1, 0)
                self.chip = (self.next_label, 0, False)
                self.next_label += 1
        label, skip, drop = self.chip
        if drop:
            return
        self.emitted.append((odd, label & 0xFFFF, skip, a[0], a[1], b[0], b[1], int(self.slip != 0)))
        if odd:
            self.correct(label)
        self.events(len(self.emitted))

    def due(self, pending, label):
        return pending is not None and ((label + 1) >> 8) % 256 == (pending[0] + 2) % 256

    def correct(self, label):
        if self.due(self.carrier, label):
            if self.carrier_enable:
                self.nco.step(self.carrier[1], self.carrier[2])
                if self.nco.frequency in (-(1 << 23), (1 << 23) - 1):
                    self.count["frequency saturated"] += 1
                self.count["carrier steps"] += 1
                if len(self.emitted) in self.overrides:
                    self.nco.frequency = self.overrides.pop(len(self.emitted))
                    self.count["write over step"] += 1
            else:
                self.count["carrier disabled"] += 1
            self.carrier = None
        if self.due(self.timing, label):
            if self.timing_enable:
                position = self.interpolator.position
                self.interpolator.adjust(self.timing[1])
                carry = (self.interpolator.position >> 16) - (position >> 16)
                self.count["carry up" if carry > 0 else "carry down" if carry < 0 else "timing steps"] += 1
            else:
                self.count["timing disabled"] += 1
            self.timing = None

    def events(self, count):
        for event in self.after.get(count, []):
            kind = event[0]
            if kind == "slip":
                self.slip = event[1]
            elif kind == "carrier":
                self.carrier = event[1:]
            elif kind == "timing":
                self.timing = event[1:]
            elif kind == "carrier_enable":
                self.carrier_enable = event[1]
            elif kind == "timing_enable":
                self.timing_enable = event[1]
            elif kind == "frequency":
                check(event[1] == self.nco.frequency & 0xFFFFFF,
                      f"frequency read back {event[1]:#08x}, model {self.nco.frequency & 0xFFFFFF:#08x}")
                self.count["checks"] += 1

    def run(self, inputs, writes):
        for index, sample in enumerate(inputs):
            if index in writes:
                self.nco.frequency = writes[index]
            self.push(sample)
        check(not self.overrides, "a frequency write in the cycle of a carrier step met no step in the model")
        return self.emitted


def compare(number, expected, got):
    names = ("odd", "label", "skip", "a_i", "a_q", "b_i", "b_q", "slip_pending")
    check(len(got) <= len(expected), f"epoch {number}: {len(got)} samples, model has {len(expected)}")
    for index, (want, seen) in enumerate(zip(expected, got)):
        if want != seen:
            fields = ", ".join(f"{name} {w} against {s}" for name, w, s in zip(names, want, seen) if w != s)
            raise Failure(f"epoch {number} sample {index}: expected against rtl: {fields}")
    check(len(expected) - len(got) <= 4, f"epoch {number}: rtl stopped {len(expected) - len(got)} samples early")


def main():
    log = sys.argv[1] if len(sys.argv) > 1 else "fe_bench.log"
    try:
        check_tables()
        epochs, edges = parse(log)
        check_fifo(epochs, edges)
        totals = {}
        phases = set()
        for number, epoch in enumerate(epochs):
            model = FrontEnd(epoch)
            expected = model.run(epoch["inputs"], epoch["nco"])
            compare(number, expected, epoch["output"])
            print(f"epoch {number}: {len(epoch['inputs'])} pairs, {len(epoch['output'])} samples match, "
                  f"{epoch['dropped']} dropped when full")
            for key, value in model.count.items():
                totals[key] = totals.get(key, 0) + value
            phases |= model.phases
            totals["dropped when full"] = totals.get("dropped when full", 0) + epoch["dropped"]
        print(", ".join(f"{key} {value}" for key, value in totals.items()))
        print(f"nco phases used {len(phases)} of 256")
        for key, value in totals.items():
            check(value > 0, f"bench never exercised: {key}")
        check(len(phases) == 256, "bench did not reach every nco phase")
    except Failure as failure:
        print(f"FAIL: {failure}")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
