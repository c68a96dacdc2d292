class sarp_tb_case;

  string name;
  logic [31:0] samples [32 * 256];
  logic [47:0] reference [384];
  logic [63:0] image [4096];
  logic [5:0]  exponent [4096];

  function new(string name);
    string folder;
    this.name = name;
    folder = {"tests/cases/", name, "/"};
    $readmemh({folder, "samples.hex"}, samples);
    $readmemh({folder, "references.hex"}, reference);
    $readmemh({folder, "image_data.hex"}, image);
    $readmemh({folder, "image_exponent.hex"}, exponent);
  endfunction

  // row, store address and word of a REF_DATA write that must land after the range pass of that row
  function void read_switch(output int row, output logic [8:0] address, output logic [47:0] word);
    logic [47:0] values [3];
    $readmemh({"tests/cases/", name, "/switch.hex"}, values);
    row = int'(values[0]);
    address = values[1][8:0];
    word = values[2];
  endfunction

  function logic [31:0] sample(int pulse, int index);
    return samples[pulse * 256 + index];
  endfunction

endclass
