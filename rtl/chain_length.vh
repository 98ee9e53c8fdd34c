localparam ROTATE_LENGTH = 290;
