package parakou_rru_tb_pkg;

  import parakou_rru_ref_pkg::*;

  // labels that the adc driver produces for a trigger, two bits a qubit, 3 for a random one
  class trigger_item;
    logic [7:0] tag;
    logic [1:0] set;
    bit reset_flag;
    logic [2*MAX_TONES-1:0] labels;
  endclass

  typedef enum {CSR_RAW, CSR_WRITE, CSR_READ, CSR_CHECK, CSR_EXPECT_ERROR} csr_mode_e;

  class csr_operation;
    csr_mode_e mode;
    string reason;
    bit write;
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] rdata;
    bit err;
    int cycles;
    bit done;
  endclass

  class kernel_change;
    int tone;
    int word;
    logic [31:0] value;
  endclass

  class readout_outcome;
    logic [19:0] label_bits;
    logic signed [39:0] sum_i [MAX_TONES];
    logic signed [39:0] sum_q [MAX_TONES];
  endclass

  class readout_entry;
    int index;
    longint accept_edge;
    longint last_edge;
    realtime accept_time;
    logic [7:0] tag;
    logic [1:0] set;
    bit reset_flag;
    int length;
    int seq_id;
    freq_array_t freq;
    kernel_set_t kernels;
    readout_integrator integrator;
    sample_queue_t samples;
    kernel_change changes [$];
    bit complete;
    label_array_t labels;
    readout_outcome outcomes [$];
    bit abort_allowed;
    bit result_forbidden;
    bit has_intended;
    logic [19:0] intended;
    logic [MAX_TONES-1:0] failed_set;
    // 0 result, 1 abort, -1 not yet taken
    int record_kind = -1;
  endclass

  class pulse_request;
    int qubit;
    pulse_kind_e kind;
    int readout_index;
    longint hold_edge;
    realtime made_time;
    bit droppable;
    bit held_by_stop;
    bit waits_for_run;
    bit started;
    bit played;
    bit cut;
    bit stale;
  endclass

  // a pulse that played, and the readouts whose labels may have asked for it
  class owed_pulse;
    int qubit;
    int line;
    realtime start_time;
    int sources [$];
  endclass

endpackage
