"""Reads model/senna_doa_model.py; writes stimulus and expected snapshot-buffer entries to build/front/TEST/."""
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))
import senna_doa_model as model  # noqa: E402

BEAT, CLEAR, RESET, ENABLE_OFF, IDLE, DRAIN, END = 0, 1, 2, 3, 4, 5, 15


class Stream:
    def __init__(self, rng):
        self.rng = rng
        self.items = []
        self.next_id = 1

    def sample(self):
        if self.rng.random() < 0.1:
            return self.rng.choice([-32768, 32767, -32767, 0])
        return self.rng.randint(-32768, 32767)

    def beat_data(self):
        value = 0
        for lane in range(4):
            value |= (self.sample() & 0xFFFF) << (16 * lane)
        return value

    def descriptor(self):
        ident = self.next_id
        self.next_id += 1
        if self.rng.random() < 0.2:
            k = self.rng.choice([-128, 127, 0, 1, -1])
        else:
            k = self.rng.randint(-128, 127)
        return model.make_desc(ident, self.rng.randint(0, 1023), k) | self.rng.randint(0, 3)

    def beats(self, count, last_at=None, desc=None):
        desc = self.descriptor() if desc is None else desc
        for b in range(count):
            last = int(b == last_at)
            self.items.append((BEAT, last, desc if last else self.rng.getrandbits(32), self.beat_data()))
        return desc

    def detection(self):
        self.beats(16, last_at=15)

    def control(self, kind, argument=0, drain=0):
        self.items.append((kind, drain, 0, argument))


def expected(items):
    """Framing by the model's Ingest; a clear or reset without drain may lose what was stored."""
    words = model.table_words()
    ingest = model.Ingest()
    commits = []
    discards = 0
    since_drain = []
    for kind, flag, desc, data in items:
        if kind == BEAT:
            detection = ingest.beat(bool(flag), desc, data)
            if detection is None:
                continue
            fields = model.decode_desc(detection["desc"])
            elements = model.derotate(model.elements_from_beats(detection["words"]), fields["k"], words)
            record = {"id": fields["id"], "k": fields["k"] & 0xFF, "maybe_lost": False,
                      "elements": [((q & 0xFFFF) << 16) | (i & 0xFFFF) for i, q in elements]}
            commits.append(record)
            since_drain.append(record)
        elif kind in (CLEAR, RESET):
            if not flag:
                for record in since_drain:
                    record["maybe_lost"] = True
            since_drain = []
            ingest.reset()
            if kind == RESET:
                discards += ingest.discards
                ingest.discards = 0
        elif kind == DRAIN:
            since_drain = []
    return words, commits, discards + ingest.discards


def framing_test(s):
    for _ in range(4):
        s.detection()
    for b in (0, 1, 11, 14):
        s.beats(b + 1, last_at=b)
        s.detection()
    s.beats(16)
    s.beats(20)
    s.beats(1, last_at=0)
    s.detection()
    s.beats(16)
    s.beats(1, last_at=0)
    s.detection()
    for kind in (CLEAR, RESET):
        for b in range(16):
            desc = s.beats(b)
            s.control(DRAIN)
            s.control(kind, 3 if kind == RESET else 0, drain=1)
            s.beats(16 - b, last_at=15 - b, desc=desc)
            s.detection()
    s.beats(7)
    s.control(ENABLE_OFF, 20)
    s.beats(9, last_at=8)
    s.detection()
    for _ in range(6):
        s.detection()
    s.control(CLEAR, 0, drain=0)
    s.detection()
    for _ in range(6):
        s.detection()
    s.control(RESET, 3, drain=0)
    s.detection()
    s.detection()


def full_test(s):
    for _ in range(300):
        s.detection()


def burst_test(s):
    for _ in range(128):
        s.detection()


def random_test(s):
    rng = s.rng
    for index in range(600):
        roll = rng.random()
        if roll < 0.03:
            s.beats(rng.randint(1, 15))
            s.beats(1, last_at=0)
        elif roll < 0.06:
            b = rng.randint(0, 14)
            s.beats(b + 1, last_at=b)
        elif roll < 0.075:
            s.control(CLEAR, 0, drain=rng.randint(0, 1))
        elif roll < 0.085:
            s.control(RESET, rng.randint(2, 5), drain=rng.randint(0, 1))
        elif roll < 0.1:
            s.control(ENABLE_OFF, rng.randint(1, 40))
        elif roll < 0.15:
            s.control(IDLE, rng.randint(1, 300))
        if index % 40 == 39:
            s.control(DRAIN)
        s.detection()


def write_hex(path, values, digits):
    with open(path, "w") as f:
        for v in values:
            f.write(f"{v:0{digits}x}\n")


def main():
    test = sys.argv[1]
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    out = os.path.join(ROOT, "build", "front", test)
    os.makedirs(out, exist_ok=True)
    s = Stream(random.Random(seed))
    {"framing": framing_test, "full": full_test, "burst": burst_test, "random": random_test}[test](s)
    s.control(DRAIN)
    s.items.append((END, 0, 0, 0))
    words, commits, discards = expected(s.items)

    stimulus = []
    for kind, flag, desc, data in s.items:
        if kind == BEAT:
            stimulus.append((kind << 124) | (flag << 96) | (desc << 64) | data)
        else:
            stimulus.append((kind << 124) | (flag << 100) | data)
    entries = []
    for record in commits:
        entries.append((int(record["maybe_lost"]) << 31) | (record["id"] << 8) | record["k"])
        entries.extend(record["elements"])
    write_hex(os.path.join(out, "stimulus.hex"), stimulus, 32)
    write_hex(os.path.join(out, "expected.hex"), entries, 8)
    write_hex(os.path.join(out, "table.hex"), words, 8)
    write_hex(os.path.join(out, "counts.hex"), [len(stimulus), len(commits), discards], 8)
    lost = sum(record["maybe_lost"] for record in commits)
    print(f"{test}: {len(s.items)} items, {len(commits)} detections ({lost} may be lost to a clear or reset), "
          f"{discards} discards")


if __name__ == "__main__":
    main()
