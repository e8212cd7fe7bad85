"""Pieces that the hand-off scripts share."""

# Corner names of the flow and their codes in sign-off's runs
CORNER_CODES = {"slow": "SS", "typical": "TT", "fast": "FF"}


def pairs(values):
    """NAME=DIR arguments as a dict."""
    return dict(value.split("=", 1) for value in values)
