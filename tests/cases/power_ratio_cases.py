#!/usr/bin/env python3
# ============================================================================
# power_ratio_cases.py  Sign-off reports for the power ratio check
# ============================================================================

import json
import sys


def report(milliwatts, corner="slow_1p08V_125C"):
    text = f"{milliwatts} mW on the run test=workload, mode func, corner {corner}"
    return {"figures": {"power_mw": milliwatts, "workload_ns": 255646.376},
            "checks": {"power": {"status": "pass", "items": [{"name": "total", "status": "pass", "text": text}]}}}


folder = sys.argv[1]
cases = {"reference": report(53.64), "good": report(47.10), "over": report(49.00),
         "corner": report(40.00, corner="typ_1p20V_25C")}
for name, value in cases.items():
    with open(f"{folder}/power_ratio_{name}.json", "w") as handle:
        json.dump(value, handle, indent=1)
