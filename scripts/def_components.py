"""Reading of a DEF's COMPONENTS section for the project's own checks."""


class InputError(Exception):
    pass


def def_components(path):
    """(instance, master) of a DEF's COMPONENTS, one statement at a time."""
    components = []
    expected = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if expected is None:
                if words[:1] == ["COMPONENTS"]:
                    if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                        raise InputError(f"{path}: cannot read '{line.strip()}'")
                    expected = int(words[1])
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement += " " + line.strip()
            if statement.endswith(";"):
                fields = statement.split()
                if len(fields) < 4 or fields[0] != "-":
                    raise InputError(f"{path}: cannot read component '{statement.strip()[:80]}'")
                components.append((fields[1], fields[2]))
                statement = ""
        else:
            raise InputError(f"{path}: no complete COMPONENTS section")
    if statement.strip():
        raise InputError(f"{path}: cannot read component '{statement.strip()[:80]}'")
    if len(components) != expected:
        raise InputError(f"{path}: COMPONENTS says {expected}, found {len(components)}")
    return components
