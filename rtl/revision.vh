localparam [7:0] BASE_REVISION  = 8'h23;
localparam [7:0] METAL_REVISION = 8'h00;
