#!/usr/bin/env python3
"""Peak and RMS error of the specified arithmetic on long records.

Runs the reference model's filter (the arithmetic that the RTL follows bit for
bit) on records of full-scale random input and compares g with exact
convolution, as the model's own accuracy check does on records of 32 N
samples. Prints one line a record set and a summary line a length, and
exits 1 if any figure could not be computed.

    python3 scripts/accuracy_long.py                   # 100 records of 2^18 at each length
    python3 scripts/accuracy_long.py --records 4 --log2 14
"""

import argparse
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

from check_model import accuracy  # noqa: E402
from jaconet import LENGTHS, spectral  # noqa: E402


def responses(length):
    """Named responses within the host contract, with their intended taps."""
    named = {
        "flat": spectral.flat_response(length),
        "delay N/2": spectral.delay_response(length, length // 2),
        "ctle": spectral.ctle_response(length, zero_pole=0.75),
    }
    for name, bins in named.items():
        taps = np.real(spectral.taps_from_bins(*bins))[:length // 2 + 1]
        yield name, bins, taps


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--records", type=int, default=100)
    parser.add_argument("--log2", type=int, default=18, help="record length is 2^LOG2 samples")
    parser.add_argument("--seed", type=int, default=512)
    parser.add_argument("--lengths", type=int, nargs="*", default=list(LENGTHS))
    arguments = parser.parse_args()

    samples = 1 << arguments.log2
    print(f"accuracy_long: {arguments.records} records of {samples} samples a set, "
          f"full-scale random input, seed {arguments.seed}; error of g in input LSB")
    status = 0
    for length in arguments.lengths:
        worst = 0.0
        for name, bins, taps in responses(length):
            rng = np.random.default_rng([arguments.seed, length])
            peaks = []
            rms_values = []
            for _ in range(arguments.records):
                record = rng.integers(-128, 128, samples)
                rms, peak = accuracy(length, bins, taps, record)
                if not (np.isfinite(rms) and np.isfinite(peak)):
                    print(f"accuracy_long: N={length} {name}: figure not finite")
                    status = 1
                    continue
                peaks.append(peak)
                rms_values.append(rms)
            if len(peaks) != arguments.records:
                status = 1
                continue
            peaks = np.array(peaks)
            at_8 = int(np.sum(peaks >= 8.0))
            print(f"N={length} {name:9s}: peak max {peaks.max():.3f}, median {np.median(peaks):.3f}, "
                  f"records with peak >= 8: {at_8} of {len(peaks)}, RMS max {max(rms_values):.3f}")
            worst = max(worst, float(peaks.max()))
        print(f"N={length}: largest peak {worst:.3f} input LSB")
    return status


if __name__ == "__main__":
    sys.exit(main())
