# ============================================================================
# stepper.py   Zero-sum step distribution and the apply rule
# ============================================================================

from .fixed import asr, in_range

LANES = 8


def distribute(steps, rotation):
    """Remove the eight-lane sum exactly, the remainder rotating with u."""
    total = sum(steps)
    mean = asr(total, 3)
    remainder = total - 8 * mean
    return [steps[p] - mean - (1 if (p - rotation) % LANES < remainder else 0) for p in range(LANES)]


def candidates(values, changes, bits):
    """Candidates and whether every lane stays inside the signed range."""
    proposed = [v - t for v, t in zip(values, changes)]
    return proposed, all(in_range(v, bits) for v in proposed)
