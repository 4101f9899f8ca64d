#!/usr/bin/env python3
# ==============================================================================
# rc_fit.py
# Layer RC scale factors from rc_fit.tcl's table
# ==============================================================================

import argparse
import csv
import math
import sys

import numpy

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]

# Platform layer RC (setRC.tcl), fF/um and kohm/um
PLATFORM_CAP = {"M2": 1.84542e-01, "M3": 1.53955e-01, "M4": 1.89434e-01,
                "M5": 1.71593e-01, "M6": 1.76146e-01, "M7": 1.47030e-01}
PLATFORM_RES = {"M2": 4.62311e-02, "M3": 3.63251e-02, "M4": 2.03083e-02,
                "M5": 1.93005e-02, "M6": 1.18619e-02, "M7": 1.25311e-02}

BINS = [0, 1, 2, 5, 10, 20, math.inf]


def fail(message):
    sys.exit(f"rc_fit.py: {message}")


def nnls(a, b, iterations=200):
    """Lawson-Hanson non-negative least squares."""
    rows, cols = a.shape
    x = numpy.zeros(cols)
    passive = numpy.zeros(cols, dtype=bool)
    gradient = a.T @ (b - a @ x)
    for _ in range(iterations):
        if passive.all() or gradient[~passive].max() <= 1e-12 * numpy.abs(gradient).max():
            return x
        candidate = numpy.where(~passive, gradient, -numpy.inf).argmax()
        passive[candidate] = True
        while True:
            z = numpy.zeros(cols)
            z[passive] = numpy.linalg.lstsq(a[:, passive], b, rcond=None)[0]
            if (z[passive] > 0).all():
                x = z
                break
            blocking = passive & (z <= 0)
            alpha = numpy.min(x[blocking] / (x[blocking] - z[blocking]))
            x = x + alpha * (z - x)
            passive &= x > 1e-15
        gradient = a.T @ (b - a @ x)
    fail("NNLS did not converge")


def read_table(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        fail(f"{path} holds no nets")
    columns = ["platform_cap_f", "extracted_cap_f", "extracted_res_ohm"] + \
              [f"length_{layer}_um" for layer in ["M1"] + LAYERS]
    data = {}
    for column in columns:
        try:
            data[column] = numpy.array([float(row[column]) for row in rows])
        except (KeyError, TypeError, ValueError) as error:
            fail(f"{path}: column {column} missing or unparsed ({error})")
        if not numpy.isfinite(data[column]).all():
            fail(f"{path}: column {column} holds a value that is not a number")
    data["index"] = numpy.array([int(row["index"]) for row in rows])
    return data


def bin_table(title, estimate, extracted, bin_of):
    print(f"\n{title}")
    print(f"  {'estimate fF':<14}{'nets':>7}{'median':>9}{'total':>9}")
    for low, high in zip(BINS, BINS[1:]):
        chosen = (bin_of >= low) & (bin_of < high)
        if not chosen.any():
            continue
        ratios = extracted[chosen] / estimate[chosen]
        ratios = ratios[numpy.isfinite(ratios)]
        print(f"  {f'{low} to {high}':<14}{chosen.sum():>7}{numpy.median(ratios):>9.3f}"
              f"{extracted[chosen].sum() / estimate[chosen].sum():>9.3f}")
    above = bin_of >= 2
    print(f"  {'2 and above':<14}{above.sum():>7}{'':>9}"
          f"{extracted[above].sum() / estimate[above].sum():>9.3f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="rc_fit_nets.tsv from rc_fit.tcl")
    parser.add_argument("--min-ff", type=float, default=1.0,
                        help="fit only nets whose platform estimate reaches this")
    arguments = parser.parse_args()

    data = read_table(arguments.table)
    platform = data["platform_cap_f"] * 1e15
    extracted = data["extracted_cap_f"] * 1e15
    resistance = data["extracted_res_ohm"]
    lengths = numpy.column_stack([data[f"length_{layer}_um"] for layer in LAYERS])
    m1 = data["length_M1_um"]

    # Length basis against the platform estimate
    rebuilt = lengths @ numpy.array([PLATFORM_CAP[layer] for layer in LAYERS])
    mismatch = numpy.abs(rebuilt - platform).max()
    print(f"nets {len(platform)}, M1 length total {m1.sum():.1f} um, "
          f"largest basis mismatch {mismatch:.4f} fF")
    if mismatch > 0.01:
        fail("the layer lengths do not rebuild the platform estimate")
    if (extracted <= 0).any():
        fail(f"{(extracted <= 0).sum()} nets have no extracted capacitance")

    print("\nlength by layer, um (all nets, share)")
    total = lengths.sum()
    for column, layer in enumerate(LAYERS):
        print(f"  {layer}  {lengths[:, column].sum():>12.1f}  {lengths[:, column].sum() / total:6.3f}")

    # Capacitance fit
    chosen = platform >= arguments.min_ff
    basis = lengths * numpy.array([PLATFORM_CAP[layer] for layer in LAYERS])
    scale = nnls(basis[chosen], extracted[chosen])
    fitted = basis @ scale
    residual = extracted[chosen] - fitted[chosen]
    print(f"\ncapacitance fit on {chosen.sum()} nets at {arguments.min_ff} fF and above: "
          f"rms residual {numpy.sqrt(numpy.mean(residual ** 2)):.3f} fF, "
          f"rms relative {numpy.sqrt(numpy.mean((residual / extracted[chosen]) ** 2)):.3f}")

    with_constant = numpy.column_stack([basis, numpy.ones(len(platform))])
    scale_constant = nnls(with_constant[chosen], extracted[chosen])
    print("  with a constant per net: " + "  ".join(
        f"{layer} {value:.3f}" for layer, value in zip(LAYERS + ["fF"], scale_constant)))
    negative = numpy.linalg.lstsq(with_constant, extracted, rcond=None)[0]
    print("  all nets, free signs:    " + "  ".join(
        f"{layer} {value:.3f}" for layer, value in zip(LAYERS + ["fF"], negative)))

    # Resistance fit
    resistance_basis = numpy.column_stack([lengths, numpy.ones(len(platform))])
    resistance_fit = nnls(resistance_basis[chosen], resistance[chosen])
    resistance_residual = resistance[chosen] - resistance_basis[chosen] @ resistance_fit
    platform_resistance = lengths @ numpy.array([PLATFORM_RES[layer] * 1e3 for layer in LAYERS])
    print(f"\nresistance fit on {chosen.sum()} nets: rms residual "
          f"{numpy.sqrt(numpy.mean(resistance_residual ** 2)):.1f} ohm, constant per net "
          f"{resistance_fit[-1]:.1f} ohm; extracted/platform wire resistance total "
          f"{resistance[chosen].sum() / platform_resistance[chosen].sum():.3f}")

    print(f"\n  {'layer':<6}{'c scale':>9}{'c fF/um':>12}{'r ohm/um':>11}{'platform r':>12}")
    for column, layer in enumerate(LAYERS):
        print(f"  {layer:<6}{scale[column]:>9.3f}{scale[column] * PLATFORM_CAP[layer]:>12.5f}"
              f"{resistance_fit[column]:>11.2f}{PLATFORM_RES[layer] * 1e3:>12.2f}")

    bin_table("extracted / platform estimate", platform, extracted, platform)
    bin_table("extracted / fitted estimate", fitted, extracted, fitted)
    subset = data["index"] % 40 == 0
    bin_table("extracted / fitted estimate, rc_calibration.tcl's sample", fitted[subset],
              extracted[subset], fitted[subset])

    print("\nset_layer_rc lines")
    for column, layer in enumerate(LAYERS):
        print(f"set_layer_rc -layer {layer} -resistance {PLATFORM_RES[layer]:.5E} "
              f"-capacitance {scale[column] * PLATFORM_CAP[layer]:.5E}")


if __name__ == "__main__":
    main()
