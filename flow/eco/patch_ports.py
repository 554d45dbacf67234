import re
import sys

# A register that resets to 1 is kept inverted in a flop that resets to 0, and the patch must say so
STORED_INVERTED = {"u_apb_regs.send_pending"}

# Patch inputs read from existing registers' outputs
REGISTER_INPUTS = {
    "psel_registered": "u_apb_regs.psel_registered",
    "penable_registered": "u_apb_regs.penable_registered",
    "pwrite_registered": "u_apb_regs.pwrite_registered",
    "paddr_registered": "u_apb_regs.paddr_registered",
    "pwdata_registered": "u_apb_regs.pwdata_registered",
    "wait_config": "u_apb_regs.wait_config",
    "wait_core": "u_apb_regs.wait_core",
    "finished": "u_apb_regs.finished",
    "config_toggle": "u_apb_regs.config_toggle",
    "config_ack_sync": "u_apb_regs.u_config_ack_sync.sync_out",
    "rst_n_pclk": "u_reset_core_pclk_retime.reset_out_n",
    "presetn_retimed": "u_reset_apb_retime.reset_out_n",
    "send_pending": "u_apb_regs.send_pending",
    "reload_sync": "u_apb_regs.u_reload_sync.sync_out",
    "reload_answered": "u_apb_regs.reload_answered",
    "prdata": "u_apb_regs.prdata",
    "c10_error_i": "u_error.c10_error_i",
    "c10_error_q": "u_error.c10_error_q",
}
# paddr_registered is declared [11:2]
BIT_OFFSET = {"paddr_registered": 2}
# head_frame_start is bit 24 of the branch 0 FIFO's head word
SINGLE_INPUTS = {"head_frame_start": "u_fifo0.head_word[24]"}

# Existing registers whose next state the patch replaces
CHANGED = {
    "c11_update": "u_error.c11_update",
    "send_pending": "u_apb_regs.send_pending",
    "wait_config": "u_apb_regs.wait_config",
    "pready": "u_apb_regs.pready",
    "finished": "u_apb_regs.finished",
    "prdata": "u_apb_regs.prdata",
}


def bit_name(base, width, index):
    return base if width == 1 else f"{base}[{index}]"


def base_registers(block):
    """Scan flops of the base netlist by register name, brackets unescaped."""
    found = {}
    for inst in block.getInsts():
        name = inst.getName()
        if "$_" in name and inst.getMaster().getName().startswith("sg13g2_sdf"):
            found[name.split("$_")[0].replace("\\", "")] = inst
    return found


def checked_register(registers, name, tool):
    inst = registers.get(name)
    if inst is None:
        sys.exit(f"{tool}: no register {name} in the base database")
    inverted = re.search(r"\$_DFFE?_[PN][PN]1", inst.getName()) is not None
    if inverted != (name.split("[")[0] in STORED_INVERTED):
        sys.exit(f"{tool}: {name} is {'' if inverted else 'not '}stored inverted, unlike the patch's port")
    return inst
