"""Antenna report reader

Reads the KLayout report of the stricter antenna deck and lists each flagged gate with the
cumulative ratio of its rule. A ratio up to the tolerance over the rule's limit is listed and
accepted; a larger one, an item whose ratio cannot be read, or a report that cannot be read fails.

Usage: python3 read_report.py REPORT [TOLERANCE]
"""
import re
import sys
import xml.etree.ElementTree as ET

# Ratio tag of each rule: Ant.b and Ant.e count cumulative metal area up to the named layer,
# Ant.d and Ant.f the named via's area
METALS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
          "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
VIAS = {"Via1": "v1_ratio", "Via2": "v2_ratio", "Via3": "v3_ratio", "Via4": "v4_ratio",
        "TopVia1": "tv1_ratio", "TopVia2": "tv2_ratio"}


def ratio_tag(category):
    match = re.fullmatch(r"Ant\.([be])_(\w+)", category)
    if match and match.group(2) in METALS:
        return METALS[match.group(2)]
    match = re.fullmatch(r"Ant\.([df])_(\w+)", category)
    if match and match.group(2) in VIAS:
        return VIAS[match.group(2)]
    return None


def limits(root):
    """Each category's limit, read from the last number of its description, or None for a rule
    without a ratio (a diode in an n-well, for instance)"""
    found = {}
    for node in root.find("categories").iter("category"):
        name = node.findtext("name")
        if name is None:
            raise ValueError("a category without a name")
        text = node.findtext("description") or ""
        match = re.search(r"([0-9]+(?:\.[0-9]+)?)\.?\s*$", text)
        found[name.strip("'")] = float(match.group(1)) if match else None
    return found


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    tolerance = float(sys.argv[2]) if len(sys.argv) == 3 else 1.10
    try:
        root = ET.parse(sys.argv[1]).getroot()
        if root.tag != "report-database" or root.find("categories") is None or root.find("items") is None:
            raise ValueError("no categories or items section")
        limit_of = limits(root)
        if not limit_of:
            raise ValueError("no rule categories")
    except (OSError, ET.ParseError, ValueError) as error:
        print(f"antenna: cannot read {sys.argv[1]}: {error}")
        print("ANTENNA FAIL")
        return 1

    accepted = failed = 0
    for item in root.find("items").iter("item"):
        category = (item.findtext("category") or "").strip("'")
        values = {}
        shape = ""
        for value in item.iter("value"):
            text = value.text or ""
            match = re.fullmatch(r"\[#(\w+)\] float: ([-+0-9.eE]+)", text)
            if match:
                try:
                    values[match.group(1)] = float(match.group(2))
                except ValueError:
                    pass
            elif text.startswith("polygon: ") or text.startswith("box: "):
                shape = text
        tag = ratio_tag(category)
        if limit_of.get(category) is None or tag is None or tag not in values:
            print(f"antenna: FAIL {category}: ratio not readable at {shape or 'an unknown place'}")
            failed += 1
            continue
        limit = limit_of[category]
        ratio = values[tag]
        if ratio > limit * tolerance:
            print(f"antenna: FAIL {category}: ratio {ratio:.2f} over {limit * tolerance:.1f} at {shape}")
            failed += 1
        else:
            print(f"antenna: accepted {category}: ratio {ratio:.2f} against {limit:.1f} at {shape}")
            accepted += 1
    print(f"antenna: {failed} gates failed, {accepted} over the limit within {tolerance:.2f} times it")
    print("ANTENNA FAIL" if failed else "ANTENNA PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
