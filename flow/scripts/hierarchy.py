# ============================================================================
# hierarchy.py: module of each instance path in a netlist
# ============================================================================

import re

IDENTIFIER = r"(\\\S+|[A-Za-z_][\w$]*)"
MODULE = re.compile(r"^\s*module\s+" + IDENTIFIER)
INSTANCE = re.compile(r"^\s*" + IDENTIFIER + r"\s+" + IDENTIFIER + r"\s*\(")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def base_module(name):
    """Module name as written in the RTL, before elaboration suffixes."""
    return plain(name).split("$")[0]


def instance_modules(netlist, top):
    """Map each hierarchical instance path (joined by '/') to its RTL module."""
    children = {}
    module = None
    with open(netlist) as handle:
        for line in handle:
            found = MODULE.match(line)
            if found:
                module = plain(found.group(1))
                children[module] = []
                continue
            if line.strip().startswith("endmodule"):
                module = None
                continue
            found = INSTANCE.match(line)
            if module and found:
                children[module].append((plain(found.group(1)), plain(found.group(2))))

    paths = {}
    pending = [("", top)]
    while pending:
        prefix, module = pending.pop()
        for kind, name in children.get(module, []):
            if kind in children:
                path = prefix + name
                paths[path] = base_module(kind)
                pending.append((path + "/", kind))
    return paths


def paths_of(paths, module):
    return sorted(path for path, kind in paths.items() if kind == module)


def under(name, prefixes):
    """True when an instance's flat name lies under one of the paths."""
    name = name.replace("\\", "")
    return any(name.startswith(prefix + "/") for prefix in prefixes)
