# Each ring pair holds one bank of both halves, A (mirrored, pins east) and B (pins west), and the queue pair
# faces the same way. Ring pair p stores bank d1, v0, d2 for p = 0, 1, 2, and half h is A for h = 0.
ROLES = {
    "cq0": ("fakeram7_64x256", "u_queue.u_cq0.u_macro", "MY"),
    "cq1": ("fakeram7_64x256", "u_queue.u_cq1.u_macro", "R0"),
    "d1a": ("fakeram_256x128", "u_ring.g_pair[0].u_pair.g_half[0].u_sram.u_macro", "MY"),
    "d1b": ("fakeram_256x128", "u_ring.g_pair[0].u_pair.g_half[1].u_sram.u_macro", "R0"),
    "v0a": ("fakeram_256x128", "u_ring.g_pair[1].u_pair.g_half[0].u_sram.u_macro", "MY"),
    "v0b": ("fakeram_256x128", "u_ring.g_pair[1].u_pair.g_half[1].u_sram.u_macro", "R0"),
    "d2a": ("fakeram_256x128", "u_ring.g_pair[2].u_pair.g_half[0].u_sram.u_macro", "MY"),
    "d2b": ("fakeram_256x128", "u_ring.g_pair[2].u_pair.g_half[1].u_sram.u_macro", "R0"),
}


def plain(name):
    """An instance name without the escapes that the database keeps before brackets."""
    return name.replace("\\", "")


def find_roles(block):
    """Map each macro role to its instance, or raise if the netlist does not hold exactly one per role."""
    macros = {plain(inst.getName()): inst for inst in block.getInsts() if inst.getMaster().isBlock()}
    found = {}
    for role, (master, name, _) in ROLES.items():
        if name not in macros:
            raise ValueError(f"macro role {role}: no instance {name}")
        if macros[name].getMaster().getName() != master:
            raise ValueError(f"{name} is a {macros[name].getMaster().getName()}, not a {master}")
        found[role] = macros[name]
    if len(found) != len(macros):
        raise ValueError(f"{len(macros)} macros in the netlist, {len(found)} of them with a role")
    return found
