#!/usr/bin/env python3
# =============================================================================
# check_polynomial.py
# Order of x modulo the MISR polynomials
# =============================================================================

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model.mbist import MISR_TAPS, misr_step  # noqa: E402

DESIGN_POLYNOMIAL = 1 << 16 | MISR_TAPS
REFERENCE_POLYNOMIAL = 0x11009   # x^16 + x^12 + x^3 + 1


def terms(polynomial):
    powers = [power for power in range(polynomial.bit_length() - 1, -1, -1) if polynomial >> power & 1]
    return " + ".join("1" if power == 0 else "x" if power == 1 else f"x^{power}" for power in powers)


def multiply(a, b, polynomial):
    degree = polynomial.bit_length() - 1
    product = 0
    while b:
        if b & 1:
            product ^= a
        b >>= 1
        a <<= 1
        if a >> degree & 1:
            a ^= polynomial
    return product


def power_of_x(exponent, polynomial):
    result, base = 1, 2
    while exponent:
        if exponent & 1:
            result = multiply(result, base, polynomial)
        base = multiply(base, base, polynomial)
        exponent >>= 1
    return result


def prime_factors(number):
    factors, divisor = [], 2
    while divisor * divisor <= number:
        while number % divisor == 0:
            if divisor not in factors:
                factors.append(divisor)
            number //= divisor
        divisor += 1
    if number > 1:
        factors.append(number)
    return factors


def has_order(polynomial, order):
    """True when x has exactly this order modulo the polynomial, with the steps printed."""
    print(f"  x^{order} = {power_of_x(order, polynomial):#06x} (must be 0x0001)")
    exact = power_of_x(order, polynomial) == 1
    for factor in prime_factors(order):
        value = power_of_x(order // factor, polynomial)
        print(f"  x^({order}/{factor}) = x^{order // factor} = {value:#06x} (must not be 0x0001)")
        exact &= value != 1
    return exact


def misr_period():
    """Steps of the model's MISR, with zero input, from state 1 back to 1."""
    state, steps = misr_step(1, 0), 1
    while state != 1 and steps <= 1 << 16:
        state, steps = misr_step(state, 0), steps + 1
    return steps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--polynomial", type=lambda text: int(text, 0), default=DESIGN_POLYNOMIAL,
                        help="design polynomial with the x^16 term, for example 0x1100B")
    polynomial = parser.parse_args().polynomial
    degree = polynomial.bit_length() - 1
    full = (1 << degree) - 1

    print(f"design polynomial {terms(polynomial)}, 2^{degree} - 1 = {full} = "
          + " * ".join(str(factor) for factor in prime_factors(full)))
    primitive = polynomial & 1 and has_order(polynomial, full)
    print("  primitive" if primitive else "  NOT primitive")
    period = misr_period()
    print(f"  MISR of the model returns to its state after {period} steps")

    print(f"reference polynomial {terms(REFERENCE_POLYNOMIAL)}, 32767 = "
          + " * ".join(str(factor) for factor in prime_factors(32767)))
    reference = has_order(REFERENCE_POLYNOMIAL, 32767)
    print(f"  order of x {'is' if reference else 'is not'} 32767, "
          f"x^65535 = {power_of_x(65535, REFERENCE_POLYNOMIAL):#06x}")

    failures = []
    if not primitive:
        failures.append("design polynomial not primitive")
    if polynomial == DESIGN_POLYNOMIAL and period != full:
        failures.append(f"MISR period {period}, expected {full}")
    if not reference:
        failures.append("reference polynomial order is not 32767, so the arithmetic is wrong")
    print("FAIL: " + "; ".join(failures) if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
