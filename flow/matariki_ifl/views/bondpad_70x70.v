// Bond pad model

// The bond pad joins a port to its pad cell in the layout and has no function, so it is a load without logic.
module bondpad_70x70 (
  input pad
);
endmodule
