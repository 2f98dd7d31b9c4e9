#!/usr/bin/env python3
# =============================================================================
# model_dispatch.py    Reference model's sustained beats and dispatch per cycle
# =============================================================================

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))
import pagg_model  # noqa: E402

BEATS = 30000


def main():
    parser = argparse.ArgumentParser(description="Write the model's beats and rows dispatched per cycle.")
    parser.add_argument("folder", type=Path, help="output folder, under build/")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cycles", type=int, default=6000)
    parser.add_argument("--depth", type=int, default=12, help="IQ_DEPTH of the RTL")
    arguments = parser.parse_args()
    arguments.folder.mkdir(parents=True, exist_ok=True)

    # Same workload as the model's throughput table
    generator = random.Random(arguments.seed)
    keys = pagg_model.group_keys(1024, arguments.seed)
    beats = list(pagg_model.sustained_beats(keys, generator, BEATS, dest_of=lambda key: 0, values=(1, 1)))

    with open(arguments.folder / "beats.hex", "w") as handle:
        for slots in beats:
            word = 0
            for index, slot in enumerate(slots):
                bits = (slot.key | (slot.value & 0xFFFF_FFFF) << 64 | slot.dest << 96
                        | int(slot.eoq) << 102 | int(slot.valid) << 103)
                word |= bits << (128 * index)
            handle.write(f"{word:0128x}\n")

    model = pagg_model.IngressModel(arguments.depth, iter(beats))
    counts = []
    for _ in range(arguments.cycles):
        before = model.rows_dispatched
        model.step()
        counts.append(model.rows_dispatched - before)
    if len(counts) != arguments.cycles or model.beats_accepted >= BEATS:
        print("model_dispatch: the model ran out of beats", file=sys.stderr)
        return 1
    with open(arguments.folder / "dispatch.txt", "w") as handle:
        handle.write("".join(f"{count}\n" for count in counts))
    print(f"model_dispatch: {sum(counts)} rows in {len(counts)} cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
