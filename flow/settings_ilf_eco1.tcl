# SETTINGS OF ILF_ECO1
# The metal-only change of ilf works on the final database of ilf with the settings of ilf.
source [file join [file dirname [info script]] settings.tcl]

# BASE
set eco_base_dir build/ilf
set eco_logic_netlist $::env(FLOW_BUILD)/eco_logic.v

# NEW LOGIC
# Spares are taken nearest the irq register, in the register unit's hclk area.
set eco_centre_instance {u_ahb_regs.irq$*}
set eco_net_prefix eco1_
# {role clock register}: the spare flops and the registers that they hold
set eco_registers {
    {status hclk u_ahb_regs.int_status_q[3]}
    {enable hclk u_ahb_regs.int_enable_q[3]}
}

# Inputs of the new logic: {port tap-kind argument}. The base's registers give QN only, and
# the new logic takes the synchronized hresetn inverted, from the tree of the synchronizer's
# output gate _118425_. Repair turns inverters of that tree into buffers and back, so the
# tap follows the polarity through the tree rather than a named inverter. The gate's name is
# the synthesized netlist's, which holds because the base is pinned by its checksum.
set eco_inputs {
    word_n[0]    qn             {u_ahb_regs.word_q\[0\]$*}
    word_n[1]    qn             {u_ahb_regs.word_q\[1\]$*}
    word_n[2]    qn             {u_ahb_regs.word_q\[2\]$*}
    word_n[3]    qn             {u_ahb_regs.word_q\[3\]$*}
    word_n[4]    qn             {u_ahb_regs.word_q\[4\]$*}
    read_n       qn             {u_ahb_regs.read_q$*}
    write_n      qn             {u_ahb_regs.write_q$*}
    phase_n[0]   qn             {u_ahb_regs.phase_q\[0\]$*}
    phase_n[1]   qn             {u_ahb_regs.phase_q\[1\]$*}
    reset        inverse_of     {_118425_/Y}
    hwdata_bit   port           {hwdata[3]}
    status_n     spare_qn       status
    enable_n     spare_qn       enable
}

# Outputs of the new logic: {port cut-kind argument old-value-port}
set eco_outputs {
    hrdata0      port_driver    {hrdata[0]}                 hrdata0_old
    hrdata1      port_driver    {hrdata[1]}                 hrdata1_old
    hrdata3      port_driver    {hrdata[3]}                 hrdata3_old
    irq_next     pin            {u_ahb_regs.irq$*/D}        irq_next_old
    status_next  spare_d        status                      -
    enable_next  spare_d        enable                      -
}

# ROUTING
# The changed nets take the signal layers of the base, M2-M7, because the nets that the new
# logic reads are rerouted whole and some of them reach M6. M8, M9 and the cuts to them
# carry only the supply and stay as signed off.
set eco_signal_layers M2-M7
set eco_held_layers {M8 M9 V7 V8}
