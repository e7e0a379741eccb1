# Trace unit sources, after rtl/common and rtl/wrap
rtl/trace/gw_sdram_ctrl.sv
rtl/trace/gw_trace_capture.sv
rtl/trace/gw_trace_writer.sv
rtl/trace/gw_trace_regs.sv
rtl/trace/gw_trace.sv
