// ---------------------------------------------------------------------------
// rpe_tb_cases.svh    Expected-result files of the reference model
// ---------------------------------------------------------------------------

  // =========================================================================
  // Case storage
  // =========================================================================
  localparam logic [63:0] MISSING_WORD = 64'hBAD0_0BAD_BAD0_0BAD;

  string       case_name      = "";
  int          case_slots     = 0;
  logic [63:0] case_config    [0:63];
  logic [63:0] case_expect    [0:511];
  logic [63:0] case_over      [0:0];
  logic [63:0] case_weights   [0:511];
  logic [63:0] case_steering  [0:4095];
  logic [71:0] case_samples0  [0:4096];
  logic [71:0] case_samples1  [0:4096];
  bit          samples_loaded = 1'b0;

  initial begin : clear_samples
    foreach (case_samples0[index]) begin
      case_samples0[index] = {1'b1, 71'd0};
      case_samples1[index] = {1'b1, 71'd0};
    end
  end

  // slot configuration fields
  localparam int CFG_STEP      = 0;
  localparam int CFG_WINDOW    = 1;
  localparam int CFG_THRESHOLD = 2;
  localparam int CFG_TIMEOUT   = 3;
  localparam int CFG_GAP       = 4;
  localparam int CFG_SKIP      = 5;
  localparam int CFG_WEIGHTS   = 6;
  localparam int CFG_STEERING  = 7;

  function automatic logic [63:0] slot_config(input int slot, input int field);
    return case_config[1 + 8 * slot + field];
  endfunction

  function automatic string case_file(input string name);
    return $sformatf("%s/%s/%s", case_root, case_name, name);
  endfunction

  function automatic bit file_present(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic require_file(input string path);
    if (!file_present(path)) begin
      fail($sformatf("case file %s cannot be read", path));
      finish_run();
    end
  endtask

  // =========================================================================
  // Loading
  // =========================================================================
  task automatic load_case(input string name);
    string path;
    case_name = name;
    path = case_file("config.hex");
    require_file(path);
    foreach (case_config[index])
      case_config[index] = MISSING_WORD;
    $readmemh(path, case_config);
    case_slots = int'(case_config[0]);
    if (case_slots < 1 || case_slots > 7 || case_config[8 * case_slots] === MISSING_WORD) begin
      fail($sformatf("%s holds no valid slot list (first word %h)", path, case_config[0]));
      finish_run();
    end
    note($sformatf("case %s with %0d slots", name, case_slots));
  endtask

  task automatic load_weight_set(input int set);
    string path;
    path = case_file($sformatf("weights_%0d.hex", set));
    require_file(path);
    foreach (case_weights[index])
      case_weights[index] = MISSING_WORD;
    $readmemh(path, case_weights);
    if (case_weights[511] === MISSING_WORD)
      fail($sformatf("%s is shorter than 512 words", path));
  endtask

  task automatic load_steering_set(input int set);
    string path;
    path = case_file($sformatf("steering_%0d.hex", set));
    require_file(path);
    foreach (case_steering[index])
      case_steering[index] = MISSING_WORD;
    $readmemh(path, case_steering);
    if (case_steering[4095] === MISSING_WORD)
      fail($sformatf("%s is shorter than 4,096 words", path));
  endtask

  task automatic load_slot_files(input int slot);
    string path;
    path = case_file($sformatf("expect_%0d.hex", slot));
    require_file(path);
    foreach (case_expect[index])
      case_expect[index] = MISSING_WORD;
    $readmemh(path, case_expect);
    if (case_expect[511] === MISSING_WORD)
      fail($sformatf("%s is shorter than 512 words", path));
    path = case_file($sformatf("over_%0d.hex", slot));
    require_file(path);
    case_over[0] = MISSING_WORD;
    $readmemh(path, case_over);
    foreach (case_samples0[index]) begin
      case_samples0[index] = {1'b1, 71'd0};
      case_samples1[index] = {1'b1, 71'd0};
    end
    path = case_file($sformatf("samples_%0d_0.hex", slot));
    require_file(path);
    $readmemh(path, case_samples0);
    path = case_file($sformatf("samples_%0d_1.hex", slot));
    require_file(path);
    $readmemh(path, case_samples1);
    samples_loaded = 1'b1;
  endtask

  function automatic logic [71:0] sample_word(input int path, input int index);
    if (index > 4096)
      return {1'b1, 71'd0};
    return (path == 0) ? case_samples0[index] : case_samples1[index];
  endfunction
