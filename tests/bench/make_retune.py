#!/usr/bin/env python3
import os
import random
import sys

sys.path.insert(0, "model")
import gen_vectors
import mbc_model as model

SEED = 1
CHUNKS = 12

# one weight in each gate's rows, two output weights, and biases of every kind
CHANGES = (
    ("gate", 3, 0), ("gate", 70, 40), ("gate", 140, 75), ("gate", 191, 12),
    ("out", 2, 10), ("out", 6, 63),
)
SHIFT = model.shift_register(8, 11, 7)


# the testbench retunes a caller by writing only the words in which this set differs from set main, because a whole
# weight image takes about 3,900 configuration writes. Run it from the project root each time set main is regenerated.
def main():
    main_folder = os.path.join("tests", "cases", "main")
    lanes = list(model.weight_files(main_folder))
    words = model.read_hex(os.path.join(main_folder, f"weights_l{model.DEFAULT_LANES}.hex"))
    net = model.unpack_words(words, model.DEFAULT_LANES)
    store = b"".join(word.to_bytes(model.WORD_BYTES, "little") for word in words)
    tail = store[model.STREAM_BYTES:]
    rng = random.Random(f"{SEED}/retune")
    for matrix, row, column in CHANGES:
        rows = getattr(net, matrix)
        rows[row][column] = gen_vectors.clip8(-rows[row][column] + rng.randint(-40, 40))
    net.br[7] = gen_vectors.clip16(-net.br[7])
    net.bz[33] = gen_vectors.clip16(net.bz[33] // 2)
    net.bnh[60] = gen_vectors.clip16(-net.bnh[60])
    net.bo[4] = gen_vectors.clip16(net.bo[4] + 3000)
    net.validate()

    plan = gen_vectors.plan_set(rng, CHUNKS, "short")
    runs = gen_vectors.run_plan(plan, net, SHIFT)
    folder = os.path.join("tests", "cases", "retune")
    expected = gen_vectors.write_set(folder, net, SHIFT, runs, tail, lanes)
    gen_vectors.print_coverage("retune", runs.steps, net, SHIFT, expected)

    for count in lanes:
        old = model.read_hex(os.path.join(main_folder, f"weights_l{count}.hex"))
        new = model.read_hex(os.path.join(folder, f"weights_l{count}.hex"))
        print(f"{count} lanes: words {[w for w in range(model.WORDS) if old[w] != new[w]]} differ from set main")
    return 0


if __name__ == "__main__":
    sys.exit(main())
